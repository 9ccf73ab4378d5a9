# PARASITICS BY OPENROAD
# Reads the views of the technology set-up and a routed DEF, and writes one corner's SPEF.
source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cut resistances come from the set-up's layer values of the corner, in kilohms per cut.
set channel [open $::env(LAYER_RC)]
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc .*-via (\S+) -resistance (\S+)} $line -> via resistance]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF_FILE)
