# OUTPUT REGISTER ENABLES
# Both output registers load on an enable that contains fused_ready. On a clock
# gate that enable must arrive ahead of the gate's early clock, and with the
# final slice's longer tree the top's mean clock arrival, from which the port
# budget counts, moved 57 ps later, which left the gates 74 ps short at the
# clock tree stage. These registers therefore keep their enable as a
# multiplexer ahead of each flop, timed at the leaf clock. The shared script's
# clock gating step is wrapped so that they leave it ungated.
proc clockgate {args} {
  yosys select -set output_registers w:fused_data w:fused_index w:fused_views \
    w:u_fusion.u_output.hold_word* %u %u %u {%ci1:+[Q]} w:* %d
  yosys tee -o $::env(REPORTS_DIR)/synth_ungated.txt select -count @output_registers
  yosys dffunmap -ce-only @output_registers
  yosys clockgate {*}$args
}

source $::env(TOP_HOOKS)/../scripts/synth.tcl
