`verilator_config

// GROUP is part of the unit's interface, but the engine numbers only the ports within its group
lint_off -rule UNUSEDPARAM -file "*/group_engine.sv" -match "*'GROUP'*"

// package constants that serve other units
lint_off -rule UNUSEDPARAM -file "*/toe_pkg.sv"

// package functions use bit ranges of their arguments (sign of a difference, address fields)
lint_off -rule UNUSEDSIGNAL -file "*/toe_pkg.sv"

// header summary, event and slot fields that the engine does not need
lint_off -rule UNUSEDSIGNAL -file "*/engine_receive.sv" -match "*'request_summary'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_receive.sv" -match "*'request_event'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_receive.sv" -match "*'tuple_read_data'*"

// bucket bits above BUCKET_W and the WAN connection index above CONN_W
lint_off -rule UNUSEDSIGNAL -file "*/engine_lookup.sv" -match "*'hash0'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_lookup.sv" -match "*'hash1'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_lookup.sv" -match "*'slot_write_slot'*"
lint_off -rule UNUSEDSIGNAL -file "*/engine_lookup.sv" -match "*'tuple_read_slot'*"
lint_off -rule UNUSEDSIGNAL -file "*/group_engine.sv" -match "*'lookup_conn'*"

// the WAN hash tables have half as many rows as connections, so the clearing walk writes each row twice
lint_off -rule UNUSEDSIGNAL -file "*/engine_lookup.sv" -match "*'init_address'*"

// the interval unit sees the whole step vector and uses some of its steps
lint_off -rule UNUSEDSIGNAL -file "*/engine_intervals.sv" -match "*'step'*"

// check bit 7 is the overall parity, taken over the whole word instead
lint_off -rule UNUSEDSIGNAL -file "*/engine_secded_decode.sv" -match "*'check'*"
