--- a/rtl/kx_check_front.sv
+++ b/rtl/kx_check_front.sv
@@ -270,6 +270,26 @@
 
   assign v_dup = |same_written;
 
+  // reserved prefixes and namespaces
+  // A long value with the xml namespace's length and fold shares its pinned ID, so an ID
+  // of 0x02E without the flag is refused too, or names in it would resolve to that namespace.
+  logic prefix_xml;
+  logic prefix_xmlns;
+  logic value_xml;
+  logic value_xmlns;
+  logic v_applies;
+  logic v_reserved;
+
+  assign prefix_xml = attr.has_prefix & (attr.local_id == XML_ID);
+  assign prefix_xmlns = attr.has_prefix & (attr.local_id == XMLNS_ID);
+  assign value_xml = v_names.value & v_names.value_xml;
+  assign value_xmlns = v_names.value & v_names.value_xmlns;
+  // A prefix without an ID would bind under the default namespace's key.
+  assign v_applies = v_buffered & ~v_dup & ~(attr.has_prefix & (v_empty | (attr.local_id == NO_ID))) &
+                     (depth[31:8] == 24'd0);
+  assign v_reserved = v_decl & (prefix_xmlns | (prefix_xml ^ value_xml) | value_xmlns |
+                                ((v_uri == XML_URI_ID) & ~value_xml));
+
   // second attribute of a pair
   // It is always unprefixed and no declaration, so it needs no resolution and no entry in
   // the resolved buffer, only the as-written compare.
@@ -585,6 +605,7 @@
       errors[ERR_DUP_ATTR] = errors[ERR_DUP_ATTR] | v_dup;
       errors[ERR_ATTR_OVERFLOW] = errors[ERR_ATTR_OVERFLOW] | ~v_buffered;
       errors[ERR_SYNTAX] = errors[ERR_SYNTAX] | (v_decl & attr.has_prefix & v_empty);
+      errors[ERR_RESERVED] = errors[ERR_RESERVED] | (v_applies & v_reserved);
     end
     if (y_named) begin
       errors[ERR_DUP_ATTR] = errors[ERR_DUP_ATTR] | y_dup;
@@ -641,14 +662,8 @@
       op_v_buffered <= v_buffered;
       op_v_key <= v_decl ? v_key : attr.prefix;
       op_v_uri <= v_uri;
-      // A prefix without an ID would bind under the default namespace's key.
-      op_v_ok <= v_buffered & ~v_dup & ~(attr.has_prefix & (v_empty | (attr.local_id == NO_ID))) &
-                 (depth[31:8] == 24'd0);
-      op_v_flags <= {~attr.has_prefix, v_empty,
-                     attr.has_prefix & (attr.local_id == XML_ID),
-                     attr.has_prefix & (attr.local_id == XMLNS_ID),
-                     v_names.value & v_names.value_xml,
-                     v_names.value & v_names.value_xmlns};
+      op_v_ok <= v_applies & ~v_reserved;
+      op_v_flags <= {~attr.has_prefix, v_empty, prefix_xml, prefix_xmlns, value_xml, value_xmlns};
       op_v_edepth <= depth[7:0] + 8'd1;
       op_v_bdepth <= depth[7:0];
       op_v_r <= v_r;
