# ------------------------------------------------------------------------------
# map_arrays.tcl: RTL registers kept under their names for synthesis
# ------------------------------------------------------------------------------

# Array words as registers
# Map each unpacked array here, before synth's memory passes can widen it or
# fold registers into its ports: each word then keeps the name array[word]
# that the RTL gives it, and sign-off pairs its bits by name.
memory_collect
memory_map

# Loader data bits
# Bits 4 to 6 of each ld_wdata byte repeat bit 7, the LLR's sign, and
# opt_merge would fold the four flops into one. Keep them apart so that every
# RTL bit has a register of its own name.
select -assert-count 4 loader*/w:ld_wdata {%ci1:+[Q]} {t:$dff} %i
setattr -set keep 1 loader*/w:ld_wdata {%ci1:+[Q]} {t:$dff} %i

# Loader source selects
# Read 2's bank is two past read 0's, so source_select[2] is source_select[0]
# turned by four bits. Once their next-state logic is mapped to gates,
# opt_merge folds eight of the 24 flops into their twins, and sign-off then
# compares every ld_wdata bit from states in which the two words disagree.
# Keep all 24.
select -assert-count 3 loader*/w:source_select* {%ci1:+[Q]} {t:$dff} %i
setattr -set keep 1 loader*/w:source_select* {%ci1:+[Q]} {t:$dff} %i

# Crossing request flop
# The handshake's request equals bit 0 of the cfg-side state, and opt_merge
# drove the request synchronizer from u_cdc.cfg_state[0] instead (crossings
# check, run signoff-4). The synchronizer keeps a source flop of its own.
# With the keep on the request alone, cfg_state[0] folded into it, and the
# rtl check then found 11,764 of 16,085 registers differing on the
# synthesized netlist (run rtl-1); without the keep it passed (rtl-2). The
# state register is kept as well, so that neither folds into the other
# (rtl-3: rtl passes, and crossings passes in func).
select -assert-count 1 cdc_handshake*/w:request {%ci1:+[Q]} {t:$dff} %i
setattr -set keep 1 cdc_handshake*/w:request {%ci1:+[Q]} {t:$dff} %i
select -assert-count 1 cdc_handshake*/w:cfg_state {%ci1:+[Q]} {t:$dff} %i
setattr -set keep 1 cdc_handshake*/w:cfg_state {%ci1:+[Q]} {t:$dff} %i

# Hamming layer lookup
# memory_bmux2rom would make this constant lookup a ROM, and memory_dff would
# then move fetch_layer's register behind it as a new register fetch_hamming.
# Map it to muxes here so it stays logic after fetch_layer, as in the RTL.
# opt_clean first joins the lookup's output to the wire fetch_hamming.
opt_clean check_state*
select -assert-count 1 check_state*/w:fetch_hamming %ci1 {t:$bmux} %i
bmuxmap check_state*/w:fetch_hamming %ci1 {t:$bmux} %i
