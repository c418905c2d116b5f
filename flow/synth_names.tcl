# Register names as the RTL's, sourced by ORFS after reading the sources (SYNTH_CANONICALIZE_TCL)

# Unpacked arrays
# Map them to flip-flops before synthesis can widen or merge their words, so that each word
# keeps the index that the RTL gives it.
memory_collect
memory_map

# Registers apart
# Registers that load the same value (m_axis_tkeep[7:0], settle[0] and pready_held) are equal
# only from the first clock on, and the sign-off's rtl check, which starts both designs in any
# state where partners match, finds no partner for those that synthesis merges away.
setattr -set keep 1 {t:$*dff*}
