# ----------------------------------------------------------------------
# clock_extract.tcl
# Parasitics of the routed layout for the clock trim
# ----------------------------------------------------------------------

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF has no cut resistance. These are the kit's contact
# resistances in ohms, from its Magic extraction rules.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

foreach {corner rules} $::env(EXTRACT_CORNERS) {
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES).$rules.calibre
  write_spef [file join $::env(EXTRACT_DIR) clock_trim_$corner.spef]
}
