# Parasitics of a routed DEF for each timing corner, extracted with the
# kit's rules as sign-off extracts them

source flow/settings.tcl
set def $::env(EXTRACT_DEF)
set stem $::env(EXTRACT_STEM)
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def $def

# The cut layers keep the resistance that the technology LEF gives them, 20
# ohm a cut for Via1 to Via4.
extract_parasitics -ext_model_file $extraction_rules
write_spef $stem.spef

# The corners take the nominal extraction with the capacitance scaled by the
# unit in each file's header.
set stream [open $stem.spef]
set text [read $stream]
close $stream
foreach corner $corners {
  set scaled $text
  if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT [dict get $rc_scale $corner] PF" scaled] != 1} {
    error "$stem.spef: no capacitance unit of 1 PF in the header"
  }
  set stream [open ${stem}_$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
}
