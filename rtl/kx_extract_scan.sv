// Byte-parallel tokenizer scan of one classified window. From the classifier
// states and the carry of the previous window we find name runs, value runs
// and marks for every byte, and the carry for the next window. Whether a value
// is a namespace declaration comes from two chained last-event-wins scans, so
// the lookup mask needs no byte-serial logic.
module kx_extract_scan
  import kx_pkg::*;
(
  input  logic [255:0] data,
  input  logic [5:0]   bytes,
  input  logic [3:0]   prev_state,
  input  logic [127:0] states,
  input  logic [31:0]  errors,

  input  logic [39:0]  tail_data,
  input  logic [5:0]   tail_name,
  input  logic [7:0]   run_length,
  input  logic         run_wrap,
  input  logic [4:0]   run_mod30,
  input  logic         run_first,
  input  logic         attr_prefix,
  input  logic         attr_prefix_xmlns,
  input  logic         attr_decl,

  output logic [31:0]  valid,
  output logic [31:0]  lookups,
  output logic [31:0]  begins,
  output logic [31:0]  kind_high,
  output logic [31:0]  kind_low,
  output logic [31:0]  prefixes,
  output logic [31:0]  firsts,
  output logic [31:0]  text_plus,
  output logic [31:0]  text_minus,
  output logic [31:0]  value_opens,
  output logic [31:0]  value_ends,
  output logic [31:0]  value_empty,
  output logic [31:0]  value_decl,
  output logic [31:0]  value_prefixed,
  output logic [31:0]  close_high,
  output logic [31:0]  close_low,
  output logic [31:0]  syntax,
  output logic         value_start,
  output logic         unclosed,

  output logic [39:0]  tail_data_next,
  output logic [5:0]   tail_name_next,
  output logic [7:0]   run_length_next,
  output logic         run_wrap_next,
  output logic [4:0]   run_mod30_next,
  output logic         run_first_next,
  output logic         attr_prefix_next,
  output logic         attr_prefix_xmlns_next,
  output logic         attr_decl_next
);

  localparam logic [7:0] CHAR_COLON = 8'h3A;
  localparam logic [7:0] CHAR_SLASH = 8'h2F;
  localparam logic [7:0] CHAR_GT    = 8'h3E;

  // Byte p of the window sits at index p + 6, with the carried tail below it.
  logic [7:0]  byte_at [38];
  logic [37:0] name_at;
  logic [3:0]  state_after [32];
  logic [3:0]  state_before [32];

  logic [31:0] name_byte;
  logic [31:0] colon;
  logic [31:0] before_quote;
  logic [31:0] after_quote;
  logic [31:0] name_here;
  logic [31:0] name_prior;
  logic [31:0] run_end;
  logic [31:0] run_start;
  logic [31:0] space_prior;
  logic [31:0] slash_prior;
  logic [31:0] new_name;
  logic [31:0] xmlns_run;
  logic [31:0] attr_start;
  logic [31:0] prefix_end;
  logic [31:0] local_end;
  logic [31:0] tag_close;
  logic [31:0] open_prior;
  logic [31:0] value_begin;
  logic [31:0] local_decl;
  logic [31:0] decl_before;
  logic [31:0] first_before;
  logic [31:0] close_start;
  logic [31:0] close_empty;
  logic [31:0] close_end;
  logic [32:0] valid_next;

  logic [31:0] prefix_seen;
  logic [31:0] prefix_before;
  logic [31:0] prefix_xmlns_before;
  logic        prefix_after;
  logic        prefix_xmlns_after;
  logic [31:0] decl_seen;
  logic [31:0] decl_event;
  logic        decl_after;
  logic [31:0] first_seen;
  logic        first_after;

  logic [31:0] marks;
  logic [31:0] marks_above;
  logic [31:0] last_mark;
  logic [8:0]  carried_length;
  logic [5:0]  mark_length;
  logic [4:0]  carried_mod30;
  logic [4:0]  mark_mod30;

  function automatic logic [31:0] or_down(input logic [31:0] bits);
    logic [31:0] result;
    result = bits;
    for (int span = 1; span < 32; span = span * 2) begin
      result = result | (result >> span);
    end
    return result;
  endfunction

  // latest event strictly before every byte, or the carry, with the value after byte 31 on top
  function automatic logic [32:0] latest(input logic [31:0] seen, input logic [31:0] value, input logic carry);
    logic [31:0] seen_scan;
    logic [31:0] value_scan;
    seen_scan = seen;
    value_scan = value;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int p = 31; p >= span; p--) begin
        if (!seen_scan[p]) begin
          seen_scan[p] = seen_scan[p - span];
          value_scan[p] = value_scan[p - span];
        end
      end
    end
    value_scan = (value_scan & seen_scan) | ({32{carry}} & ~seen_scan);
    return {value_scan, carry};
  endfunction

  function automatic logic is_space(input logic [7:0] value);
    return value == 8'h20 || value == 8'h09 || value == 8'h0A || value == 8'h0D;
  endfunction

  function automatic logic is_name(input logic [7:0] value);
    return !(is_space(value) || value == 8'h2F || value == 8'h3E || value == 8'h3D ||
             value == 8'h22 || value == 8'h27 || value == 8'h3C || value == 8'h3A);
  endfunction

  function automatic logic is_quote_state(input logic [3:0] state);
    return state == ST_DQ || state == ST_SQ;
  endfunction

  function automatic logic is_name_state(input logic [3:0] state);
    return state == ST_SELEM || state == ST_ANAME || state == ST_ETAG;
  endfunction

  function automatic logic is_start_tag_state(input logic [3:0] state);
    return state == ST_SELEM || state == ST_SATTRS || state == ST_ANAME || state == ST_AEQ;
  endfunction

  // window and tail bytes
  always_comb begin
    byte_at[0] = '0;
    for (int k = 0; k < 5; k++) begin
      byte_at[1 + k] = tail_data[8*k +: 8];
    end
    for (int p = 0; p < 32; p++) begin
      byte_at[6 + p] = data[8*p +: 8];
      state_after[p] = states[4*p +: 4];
      valid[p] = 6'(p) < bytes;
    end
    state_before[0] = prev_state;
    for (int p = 1; p < 32; p++) begin
      state_before[p] = state_after[p - 1];
    end
  end

  // byte classes
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      name_byte[p] = is_name(byte_at[6 + p]);
      colon[p] = byte_at[6 + p] == CHAR_COLON;
      space_prior[p] = is_space(byte_at[5 + p]);
      slash_prior[p] = byte_at[5 + p] == CHAR_SLASH;
      before_quote[p] = is_quote_state(state_before[p]);
      after_quote[p] = is_quote_state(state_after[p]);
    end
  end

  // name runs
  // Bytes past class_bytes read as TEXT, so name_here needs no valid term and
  // stays off the byte count decode.
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      name_here[p] = is_name_state(state_after[p]) && name_byte[p] && !before_quote[p];
    end
    name_at = {name_here, tail_name};
    for (int p = 0; p < 32; p++) begin
      name_prior[p] = name_at[5 + p];
      run_end[p] = valid[p] && name_prior[p] && !name_here[p];
      run_start[p] = name_here[p] && !name_prior[p];
      new_name[p] = run_start[p] && (state_before[p] == ST_LT ||
                                     (state_before[p] == ST_SATTRS && state_after[p] == ST_ANAME) ||
                                     (state_before[p] == ST_ANAME && space_prior[p]) ||
                                     (state_before[p] == ST_ETAG && slash_prior[p]));
      xmlns_run[p] = run_end[p] && name_at[1 + p] && !name_at[p] &&
                     byte_at[1 + p] == "x" && byte_at[2 + p] == "m" && byte_at[3 + p] == "l" &&
                     byte_at[4 + p] == "n" && byte_at[5 + p] == "s";
      attr_start[p] = new_name[p] && state_after[p] == ST_ANAME;
      prefix_end[p] = run_end[p] && state_before[p] == ST_ANAME && colon[p];
      local_end[p] = run_end[p] && state_before[p] == ST_ANAME && !colon[p];
    end
  end

  // value runs and tag closes
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      value_opens[p] = valid[p] && !before_quote[p] && after_quote[p];
      value_ends[p] = valid[p] && before_quote[p] && state_after[p] == ST_SATTRS;
      tag_close[p] = valid[p] && byte_at[6 + p] == CHAR_GT && state_after[p] == ST_TEXT;
    end
    value_start = bytes != 6'd0 && before_quote[0];
    open_prior[0] = before_quote[0] && run_length == 8'd0 && !run_wrap;
    for (int p = 1; p < 32; p++) begin
      open_prior[p] = value_opens[p - 1];
    end
    for (int p = 0; p < 32; p++) begin
      value_empty[p] = value_ends[p] && open_prior[p];
      value_begin[p] = valid[p] && before_quote[p] && state_after[p] == state_before[p] && open_prior[p];
    end
  end

  // attribute prefix state
  always_comb begin
    prefix_seen = attr_start | prefix_end;
    {prefix_after, prefix_before} = latest(prefix_seen, prefix_end, attr_prefix);
    {prefix_xmlns_after, prefix_xmlns_before} = latest(prefix_seen, prefix_end & xmlns_run, attr_prefix_xmlns);
  end

  // declaration state
  always_comb begin
    local_decl = prefix_xmlns_before | (~prefix_before & xmlns_run);
    decl_seen = local_end | attr_start | value_ends | tag_close;
    decl_event = local_end & ~tag_close & local_decl;
    {decl_after, decl_before} = latest(decl_seen, decl_event, attr_decl);
  end

  // first part of a name
  always_comb begin
    first_seen = new_name | (run_end & colon);
    {first_after, first_before} = latest(first_seen, new_name, run_first);
  end

  // per-byte results
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      value_decl[p] = value_ends[p] && decl_before[p];
      value_prefixed[p] = value_ends[p] && prefix_before[p] && !decl_before[p];
      lookups[p] = run_end[p] || (value_decl[p] && !value_empty[p]);
      begins[p] = run_start[p] || value_begin[p];
      kind_high[p] = state_before[p] == ST_ETAG || before_quote[p];
      kind_low[p] = state_before[p] == ST_ANAME || before_quote[p];
      prefixes[p] = colon[p];
      firsts[p] = first_before[p] || before_quote[p];
      text_plus[p] = valid[p] && ((state_before[p] == ST_TEXT && state_after[p] == ST_TEXT) ||
                                  (state_before[p] == ST_CDATA && state_after[p] == ST_CDATA));
      text_minus[p] = valid[p] && state_before[p] == ST_CDATA && state_after[p] == ST_TEXT;
      close_empty[p] = tag_close[p] && (state_before[p] == ST_SELEM || state_before[p] == ST_SATTRS) &&
                       slash_prior[p];
      close_start[p] = tag_close[p] && is_start_tag_state(state_before[p]) && !close_empty[p];
      close_end[p] = tag_close[p] && state_before[p] == ST_ETAG && !slash_prior[p];
      close_low[p] = close_start[p] || close_end[p];
      close_high[p] = close_empty[p] || close_end[p];
      syntax[p] = valid[p] && errors[p];
    end
  end

  // state after the window's last byte
  always_comb begin
    unclosed = bytes == 6'd0 && prev_state != ST_TEXT;
    valid_next = {1'b0, valid};
    for (int p = 0; p < 32; p++) begin
      if (valid[p] && !valid_next[p + 1] && state_after[p] != ST_TEXT) begin
        unclosed = 1'b1;
      end
    end
  end

  // carry of a full window
  always_comb begin
    marks = run_start | value_opens;
    marks_above = or_down(marks) >> 1;
    last_mark = marks & ~marks_above;
    mark_length = '0;
    mark_mod30 = '0;
    for (int p = 0; p < 32; p++) begin
      if (last_mark[p] && value_opens[p]) begin
        mark_length = mark_length | 6'(31 - p);
        mark_mod30 = mark_mod30 | 5'((31 - p) % 30);
      end
      if (last_mark[p] && !value_opens[p]) begin
        mark_length = mark_length | 6'(32 - p);
        mark_mod30 = mark_mod30 | 5'((32 - p) % 30);
      end
    end
    carried_length = {1'b0, run_length} + 9'd32;
    carried_mod30 = run_mod30 >= 5'd28 ? run_mod30 - 5'd28 : run_mod30 + 5'd2;
    tail_data_next = data[255:216];
    tail_name_next = name_here[31:26];
    run_first_next = first_after;
    attr_prefix_next = prefix_after;
    attr_prefix_xmlns_next = prefix_xmlns_after;
    attr_decl_next = decl_after;
    if (|marks) begin
      run_length_next = {2'd0, mark_length};
      run_wrap_next = 1'b0;
      run_mod30_next = mark_mod30;
    end else begin
      run_length_next = carried_length[7:0];
      run_wrap_next = run_wrap || carried_length[8];
      run_mod30_next = carried_mod30;
    end
  end

endmodule
