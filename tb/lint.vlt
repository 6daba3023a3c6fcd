`verilator_config

// The clock gate model carries the kit's cell name, not its file's.
lint_off -rule DECLFILENAME -file "*tb/cells/icg_model.sv" -match "Filename 'icg_model' does not match MODULE name: 'ICGx1_ASAP7_75t_R'"

// The clock mux's inverter and AO22 models carry the kit's cell names, not their file's.
lint_off -rule DECLFILENAME -file "*tb/cells/clock_mux_cells.sv" -match "Filename 'clock_mux_cells' does not match MODULE name: 'INVx2_ASAP7_75t_R'"

// No register is wider than 16 bits, so the upper write data is never read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lut_engine.sv" -match "Bits of signal are not used: 'apb_pwdata'[31:16]"

// The slave ignores the protection type.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lut_engine.sv" -match "Signal is not used: 'apb_pprot'"

// The tile's chains are stitched after placement, so its scan inputs have no load in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lut_tile.sv" -match "Signal is not used: 'scan_in'"
