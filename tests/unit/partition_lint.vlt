`verilator_config
lint_off -rule UNUSEDPARAM -file "*mcx_pkg*"
lint_off -rule DECLFILENAME -file "*mcx_pkg_*"
lint_off -rule UNUSEDSIGNAL -file "*mcx_partition.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*mcx_overlay_stage.sv" -match "*bist_clear*"
lint_off -rule UNUSEDSIGNAL -file "*mcx_lanes.sv" -match "*p2_pass*"
lint_off -rule UNUSEDSIGNAL -file "*mcx_lanes.sv" -match "*p2_members*"
lint_off -file "*asap7sc7p5t_*"
