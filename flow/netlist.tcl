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
if {$::env(TRACE_PORTS)} {
  expose toe_top/w:eng_rst toe_top/w:summary_valid toe_top/w:summary_ready toe_top/w:summary \
    toe_top/w:event_valid toe_top/w:event_ready toe_top/w:event_in \
    toe_top/w:trace_valid toe_top/w:trace_kind toe_top/w:trace_port toe_top/w:trace_conn \
    toe_top/w:trace_ack_full toe_top/w:trace_owed
}
tee -o $out/output_ports.txt select -list toe_top/o:*

# SYNTHESIS
synth_ecp5 -nowidelut -top toe_top
tee -o $out/synth_stat.txt stat

# SIMULATION NETLIST
write_verilog -noattr $out/toe_top_netlist.v

# CELLS AS LOGIC
# For Verilator the mapped cells are rewritten one for one as the expressions
# and registers of their yosys models, which shrinks the C++ of 100,000 cell
# instances. The block RAMs and the DDR cells stay instances.
if {$::env(LOGIC_NETLIST)} {
  techmap -autoproc -map flow/netlist_cells.v
  select -assert-none t:LUT4 t:CCU2C t:TRELLIS_FF t:TRELLIS_DPR16X4 t:TRELLIS_IO t:\$_TBUF_
  opt_expr
  opt_clean -purge
  tee -o $out/logic_stat.txt stat
  write_verilog -noattr $out/toe_top_logic.v
}
