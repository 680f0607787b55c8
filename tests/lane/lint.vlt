`verilator_config
lint_off -rule PINCONNECTEMPTY
lint_off -rule UNUSEDSIGNAL -file "*/rtl/vde_lane.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/vde_lane.sv" -match "*'frame'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane_fp_array.sv" -match "*subtract*"
lint_off -rule DECLFILENAME -file "*/tb/models/*"
lint_off -file "*/rtl/fp*"
