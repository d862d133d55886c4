yosys -import

set out $::env(OUT)
set defines $::env(DEFINES)
set fh [open rtl/files.f]
set sources [split [string trim [read $fh]] "\n"]
close $fh

# READ
# The primitive black boxes are read with the design so that PLL and I/O
# parameters survive elaboration.
read_verilog -lib +/ecp5/cells_io.vh
set cells_bb [exec yosys-config --datdir]/ecp5/cells_bb.v
eval read_slang $defines -v $cells_bb $sources --top toe_top

# SYNTHESIS
synth_ecp5 -nowidelut -top toe_top -json $out/toe_top.json
tee -o $out/synth_stat.txt stat
