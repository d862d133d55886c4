yosys -import

set out $::env(OUT)
set defines $::env(DEFINES)
set fh [open rtl/files.f]
set sources [split [string trim [read $fh]] "\n"]
close $fh

# READ
eval read_slang $defines $sources --top toe_top

# SYNTHESIS
synth_ecp5 -nowidelut -top toe_top -json $out/toe_top.json
tee -o $out/synth_stat.txt stat
