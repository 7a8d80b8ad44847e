`verilator_config

// Kit models
lint_off -rule SPECIFYIGN
lint_off -file "*ihp-sg13g2/libs.ref/*"

// Port name fixed by the interface between the register file and the correlator
lint_off -rule SYMRSVDWORD -file "*rtl/*" -match "*'reference'*"

// Scan inputs are used only after scan insertion in the layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/carrier_recovery.sv" -match "*'scan_*"

// The reference port carries all 80 register bits, and the correlator uses the first CORRELATOR_TERMS
lint_off -rule UNUSEDSIGNAL -file "*rtl/header_correlator.sv" -match "*'reference'\[79:*"

// The RTL assertions are disabled while the core is in reset, which lint reads as a synchronous use of the asynchronous reset
lint_off -rule SYNCASYNCNET -file "*rtl/carrier_recovery.sv" -match "*'carrier_recovery.reset_n'"
