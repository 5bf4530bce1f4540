# register arrays to flip-flops
# The arrays are mapped word by word here, before synth can widen them
# (memory_share, opt_mem_widen) or fold a read address register into them
# (memory_dff). Both renumber the words, so the flip-flops would lose the
# names of their RTL elements (dependency[3][4]) and the RTL check could not
# pair them.
yosys proc
memory_collect
memory_map

# a read past the last word of an array is undefined
setundef -undriven -undef w:\$memory*

# message fifo registers
# Message bits 108 and 110 carry the same signal, and synth would merge their
# stored copies. Kept apart, each flip-flop has its own RTL partner.
setattr -set keep 1 link_fifo*g_link*/t:\$dff

# head key copy
# Tag bit 5 is always 0, since tags run from 0 to 31, so the inverted copy
# always loads a 1 there. With its power-up value free, synth takes that bit for
# a constant and drops it, and with it sent_seen_tag[*][5] and pe_task[*][5],
# which the RTL check cannot follow. A power-up value of 0 on that bit, which the
# RTL leaves open, keeps the register. Keep alone does not, since opt_dff
# removes constant flip-flops whatever their attributes.
set key_flops [tee -q -s result.string select -list link_fifo*g_link*/w:head_key_n %ci1 t:\$dff %i]
if { [llength $key_flops] == 0 } {
  error "no head_key_n register in the message fifos"
}
foreach flop $key_flops {
  lassign [split $flop /] module cell
  set width [rtlil::get_param -uint $module $cell WIDTH]
  set init [string repeat x [expr {$width - 6}]]0[string repeat x 5]
  setattr -set init ${width}'b$init $module/w:head_key_n
}

# state machines in their RTL encoding
# Recoded one-hot, a state register gains a bit that has no RTL partner, and
# the RTL check then pairs the state bits by name and finds them different.
select -assert-count 2 regport*/w:state core_regs*/w:mask_state
setattr -set fsm_encoding {"none"} regport*/w:state core_regs*/w:mask_state
