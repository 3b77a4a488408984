set out $::env(POWER_OUT)
suppress_msg 1212

# typical libraries, every Vt
source flow/settings/kit.tcl
foreach lib [concat [kit_libs TT {RVT LVT SLVT}] $macro_libs] {
  read_liberty $lib
}

# the engine flat, the slice as a module of the top
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design hme_top
set ::env(SIGNOFF_MODE) func
read_sdc constraints/hme_top.sdc

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt

# Each slice copy is a hierarchical instance and is reported as its own
# sum, macros included, so the macros are reported one by one as well.
report_power -digits 6 > $out/power.txt
report_power -instances [get_cells * -filter "ref_name == hme_slice"] -digits 6 > $out/slices.txt
set macros {}
foreach name $macro_names {
  set macros [concat $macros [get_cells -hierarchical * -filter "ref_name == $name"]]
}
report_power -instances $macros -digits 6 > $out/macros.txt
