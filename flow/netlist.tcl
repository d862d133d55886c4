yosys -import

set out $::env(OUT)
set defines $::env(DEFINES)
set fh [open rtl/files.f]
set sources [split [string trim [read $fh]] "\n"]
close $fh

# READ
read_verilog -lib +/ecp5/cells_io.vh
set cells_bb [exec yosys-config --datdir]/ecp5/cells_bb.v
eval read_slang $defines -v $cells_bb $sources --top toe_top
hierarchy -top toe_top

# TRACE PORTS
# The engine trace feeds only the testbench, so synthesis would remove it.
# Its nets and the handshakes it pairs with are made outputs of toe_top to
# keep their drivers in the netlist.
expose toe_top/w:eng_rst toe_top/w:summary_valid toe_top/w:summary_ready toe_top/w:summary \
  toe_top/w:event_valid toe_top/w:event_ready toe_top/w:event_in \
  toe_top/w:trace_valid toe_top/w:trace_kind toe_top/w:trace_port toe_top/w:trace_conn \
  toe_top/w:trace_ack_full
tee -o $out/trace_ports.txt select -list toe_top/o:*

# SYNTHESIS
synth_ecp5 -nowidelut -top toe_top
tee -o $out/synth_stat.txt stat

# SIMULATION NETLIST
write_verilog -noattr $out/toe_top_netlist.v
