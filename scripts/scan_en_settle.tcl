set limit 1250.0
if {[info exists ::env(LIMIT_SETTLE_PS)]} {
  set limit $::env(LIMIT_SETTLE_PS)
}

# DESIGN
# Both netlists and their SPEFs as flat timing reads them, in capture mode, so that the tiles' scan flops and
# clock gates count as the top's do.
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# SCAN ENABLE FROM ITS PIN
# The tester changes scan_en only while clk_test is stopped and starts the next group after its wait, so the
# pin is released from the mode's case analysis and bounded to that wait from the pin, clock latency left out.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_test 0 [get_ports scan_en]
set_max_delay $limit -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Every scan flop and clock gate of both levels must be reached, or the figure would leave it out.
set loads [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ ICG*" *] \
  -filter "lib_pin_name == SE"]
if {[llength $loads] == 0} {
  stop "no SE pins of scan flops or clock gates"
}
set unreached {}
set worst ""
set worst_at ""
foreach pin $loads {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    lappend unreached [get_full_name $pin]
    continue
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_at [get_full_name $pin]
  }
}
if {[llength $unreached] > 0} {
  stop "[llength $unreached] SE pins without a path from scan_en: [join [lrange $unreached 0 4] {, }]"
}

set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1] 0]
if {$path eq ""} {
  stop "no path from scan_en"
}
report_checks -from [get_ports scan_en] -path_delay max -format full -digits 1 > $out/scan_en.rpt

# VERDICT
set settle [expr {$limit - $worst}]
set line [format "scan_en settle %s: %d SE pins, latest %.1f ps at %s (limit %.1f ps)" \
  $corner [llength $loads] $settle $worst_at $limit]
if {$worst >= 0} {
  puts "PASS  $line"
  puts "SCAN_EN SETTLE PASS"
} else {
  puts "FAIL  $line"
  puts "SCAN_EN SETTLE FAIL"
  exit 1
}
