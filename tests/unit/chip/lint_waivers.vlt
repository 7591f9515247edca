`verilator_config

// the kit's models are read as they are
lint_off -rule SPECIFYIGN -file "*libs.ref/*"
lint_off -rule DECLFILENAME -file "*libs.ref/*"
lint_off -rule UNUSEDSIGNAL -file "*libs.ref/*"
lint_off -rule UNDRIVEN -file "*libs.ref/*"
lint_off -rule MULTIDRIVEN -file "*libs.ref/*"
lint_off -rule PINCONNECTEMPTY -file "*libs.ref/*"
lint_off -rule BLKSEQ -file "*libs.ref/*"

// a unit uses only some of the package's constants
lint_off -rule UNUSEDPARAM -file "*rtl/fde_pkg.sv"

// the fault model carries the kit macro's module name so that it replaces the macro
lint_off -rule DECLFILENAME -file "*tests/unit/chip/fault_sram_model.sv"

// the pads' supply pins are joined by the flow's global connections
lint_off -rule PINMISSING -file "*rtl/fde_chip.sv"

// lint counts a vector whose bits go only to inout pad pins as unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/fde_chip.sv" -match "*_pad*"

// scan_in and scan_en are read only after scan insertion
lint_off -rule UNUSEDSIGNAL -file "*rtl/fde_core.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fde_core.sv" -match "*scan_in*"

// assertions read the core reset in their disable condition
lint_off -rule SYNCASYNCNET -file "*rtl/fde_core.sv" -match "*core_rst_n*"

// the decision pass needs no exp_time (numerics chapter, phase loop), so the sequencer's output stays open
lint_off -rule PINCONNECTEMPTY -file "*rtl/fde_core.sv" -match "*exp_time*"
