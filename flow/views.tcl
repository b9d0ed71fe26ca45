source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN AND THIS CORNER'S LIBRARIES
# read_liberty.tcl reads the libraries of every corner in CORNERS, which the
# make target sets to this one alone.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(VIEWS_CORNER)
set scene [lindex [split $corner _] 0]
if {$::env(CORNERS) ne $scene} {
  utl::error FLW 910 "views for $corner need CORNERS=$scene alone, not '$::env(CORNERS)'"
}
read_db $::env(RESULTS_DIR)/6_final.odb

# EXTRACTION AT THE CORNER'S RC
# As in eco_extract.tcl: the kit's rules hold one nominal model, whose
# capacitance is scaled by 1.12 at rc max and 0.88 at rc min. The func
# session writes the corner's SPEF, and the shift session reads it.
set mode $::env(VIEWS_MODE)
set spef $::env(VIEWS_DIR)/acq_engine_$corner.spef
if {$mode eq "func"} {
  set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $scene]
  foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  adjust_rc -cc_factor $rc_scale -gndc_factor $rc_scale
  write_spef $spef
}

# CONSTRAINTS
# Sign-off holds scan_en by case analysis, so the flow's free scan enable is
# dropped before the SDC is read.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# OUTPUT LOAD
# write_timing_model counts the SDC's output load into every output arc, on
# top of its own load axis, so the model is written with none. The load is
# cleared before the SPEF is read: a load changed once the design has been
# timed with its parasitics is taken only in part.
set_load 0 [all_outputs]
read_spef $spef

# TIMING MODEL
# The functional models keep their names, acq_engine_<corner>, and the
# shift models are acq_engine_shift_<corner>.
set library [expr {$mode eq "func" ? "acq_engine_$corner" : "acq_engine_${mode}_$corner"}]
set liberty $::env(VIEWS_DIR)/$library.lib
write_timing_model -scene $scene -library_name $library -cell_name acq_engine $liberty

# MODEL EDITS
# write_timing_model gives the supplies as plain inputs and the area of the
# cells alone. They become supply pins at the corner's voltage, and the area
# that of the outline.
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 916 "no nom_voltage in $liberty"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set edits [list \
  {(nom_voltage\s*:\s*[0-9.]+;\n)} "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" \
  {(\n\s*area : )[0-9.]+} "\\1[format %.3f $area]" \
  {pin\("VDD"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} \
    "pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }" \
  {pin\("VSS"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} \
    "pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"]
foreach {pattern replacement} $edits {
  if {![regsub $pattern $text $replacement text]} {
    utl::error FLW 917 "model edit failed in $liberty: $pattern"
  }
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
