# ============================================================================
# handoff_spef.tcl : parasitics of a routed level by RC corner
# ============================================================================

# Extracts once with the kit's rules from the routed DEF, as sign-off does,
# and writes one SPEF for each RC corner. Maximum and minimum RC scale the
# capacitance unit of the nominal file, which is how the sign-off command's
# own corner files differ from its nominal one.

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 301 "handoff_spef: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 302 "handoff_spef: $path is missing"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Routed layout
# ---------------------------------------------------------------------------
foreach lef [required HANDOFF_LEFS] {
  read_lef [need_file $lef]
}
read_def [need_file [required HANDOFF_DEF]]

# Later sessions of the same tool read this copy, not the DEF
write_db [required HANDOFF_ODB]

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [need_file [required HANDOFF_RULES]]

set nominal [required HANDOFF_SPEF_NOMINAL]
write_spef $nominal

# ---------------------------------------------------------------------------
# Corner files
# ---------------------------------------------------------------------------
# HANDOFF_SPEF_SCALED holds FILE SCALE pairs
set source [open $nominal r]
set text [read $source]
close $source

foreach {file scale} [required HANDOFF_SPEF_SCALED] {
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" corner_text]
  if {$scaled != 1} {
    utl::error FLW 303 "handoff_spef: no '*C_UNIT 1 PF' line in $nominal"
  }
  set sink [open $file w]
  puts -nonewline $sink $corner_text
  close $sink
}
utl::info FLW 304 "handoff_spef: [llength [[ord::get_db_block] getNets]] nets extracted"
