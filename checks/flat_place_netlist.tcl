read_db $::env(FLAT_DATABASE)

# Taps and fill have no signal pins and no timing view, as in the final netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$signal_pins} { lappend physical_only [$master getName] }
  }
}

write_verilog -remove_cells $physical_only $::env(FLAT_NETLIST)

# ESTIMATED PARASITICS
# Placement has no extracted SPEF. An estimate from the placement lets a trial
# read parasitics the way the sign-off run reads the extracted ones.
suppress_message STA 1212

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2\[12\]*.lib*] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE)
