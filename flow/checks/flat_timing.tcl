# Flat timing of the top with every bank copy at one corner (FLAT_CORNER)

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
set build_root $::env(FLAT_BUILD)
set top $::env(FLAT_TOP)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set block $::env(FLAT_BLOCK)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set block_spef $::env(FLAT_BLOCK_SPEF)
set sdc_file $::env(FLAT_SDC)
set skew_limit $::env(FLAT_SKEW_LIMIT_PS)
set_thread_count $::env(FLAT_THREADS)
file mkdir $out_dir

set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
}

# Parasitics: the sign-off's extraction of the corner where it is not older
# than the netlist, else the flow's own final extraction.
proc pick_spef {level netlist} {
  global corner build_root
  set extracted $build_root/signoff/$level/parasitics/$corner.spef
  if {[file exists $extracted] && [file mtime $extracted] >= [file mtime $netlist]} {
    return $extracted
  }
  return $build_root/$level/final/final.spef
}

if {$top_spef eq "auto"} {
  set top_spef [pick_spef $top $top_netlist]
}
if {$block_spef eq "auto"} {
  set block_spef [pick_spef $block $block_netlist]
}
# A top without parasitics (none) is timed for a look only, and fails.
foreach path [list $top_netlist $block_netlist $block_spef $sdc_file] {
  need_file $path
}
if {$top_spef eq "none"} {
  fail "no parasitics of the top"
} else {
  need_file $top_spef
}

# corner libraries: every threshold the netlists may use, and the register
# file's single view
set libs {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
lappend libs $lib_dir/fakeregfile_32x46.lib
foreach lib $libs {
  read_liberty $lib
}

# both netlists, the bank linked from its own
read_verilog $block_netlist
read_verilog $top_netlist
link_design -hier $top

# Cells without timing: only fill, decap and tap cells may be left as
# empty boxes.
set boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  if {[get_property $inst liberty_cell] ne ""} {
    continue
  }
  set name [get_property $inst ref_name]
  if {![regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    dict incr boxes $name
  }
}
if {[dict size $boxes] > 0} {
  fail "cells without timing: $boxes"
}

set banks [lsort [lmap inst [get_cells -filter "ref_name == $block"] { get_full_name $inst }]]
if {[llength $banks] == 0} {
  fail "no copy of $block in $top"
}

# constraints of the top in the functional mode, clocks propagated
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach bank $banks {
  read_spef -path $bank $block_spef
}

# Every driver with a load must have parasitics from one of the files.
# Drivers of nets without a load (spare adder outputs, unused register file
# bits and inputs) have no wire, so no file lists them.
proc has_load {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return 1
  }
  set self [get_full_name $object]
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] ne $self} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_full_name $port] ne $self} {
      return 1
    }
  }
  return 0
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  if {[has_load $name]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] drivers without parasitics, as [lrange $unannotated 0 4]"
}

# Slack of the paths between registers, across the hierarchy. Port paths
# are left to each level's sign-off: their budgets count from the mean
# clock arrival at the level's own registers, and in the flat design that
# mean takes in the banks' registers too, which moves it. Their worst slack
# is reported beside, for information.
proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "no worst $side slack in: $text"
  }
  return $slack
}
set register_from [all_registers -clock_pins]
set register_to [all_registers -data_pins]
proc worst_register_slack {side} {
  set paths [find_timing_paths -path_delay $side -from $::register_from -to $::register_to -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $side path between registers"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set setup [worst_register_slack max]
set hold [worst_register_slack min]
set all_setup [worst_slack max]
set all_hold [worst_slack min]
if {$setup < 0} {
  fail "setup slack [format %.1f $setup] ps"
}
if {$hold < 0} {
  fail "hold slack [format %.1f $hold] ps"
}

report_checks -path_delay max -from $register_from -to $register_to -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -from $register_from -to $register_to -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance} -digits 1 > $out_dir/hold.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance} -digits 1 > $out_dir/all_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew capacitance} -digits 1 > $out_dir/all_hold.rpt

proc worst_endpoint {file} {
  set in [open $file]
  set text [read $in]
  close $in
  if {[regexp -line {^Endpoint: (\S+)} $text -> endpoint]} {
    return $endpoint
  }
  return "no path"
}
set setup_end [worst_endpoint $out_dir/setup.rpt]
set hold_end [worst_endpoint $out_dir/hold.rpt]

# Skew of clk over the register and SRAM clock pins of the whole hierarchy:
# each pin's latency is taken midway between its early and late arrival, so
# that the on-chip variation derates, which the slack counts, stay out.
proc pin_latency {pin edge offset} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
    return
  }
  dict set ::latencies [get_full_name $pin] [expr {($early + $late) / 2.0 - $offset}]
}

set clock [get_clocks clk]
set period [get_property $clock period]
set latencies {}
foreach {edge option} {rise -rise_clock fall -fall_clock} {
  set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
  foreach pin [all_registers $option $clock -clock_pins] {
    pin_latency $pin $edge $offset
  }
}

# The register files' write clock has checks but no arc to an output, so
# it is not among the registers' pins: take every clock pin of theirs.
set macro_count 0
set macro_pins 0
foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"] {
  incr macro_count
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin liberty_port]
    if {$port eq "" || ![get_property $port is_clock]} {
      continue
    }
    incr macro_pins
    if {![dict exists $latencies [get_full_name $pin]]} {
      pin_latency $pin rise 0.0
    }
  }
}
if {$macro_count == 0} {
  fail "no register file in the design"
}

set pin_count [dict size $latencies]
if {$pin_count == 0} {
  fail "no register clock pin on clk"
  set skew 0.0
  set earliest {}
  set latest {}
} else {
  set ranked [lsort -real -stride 2 -index 1 $latencies]
  set earliest [lrange $ranked 0 1]
  set latest [lrange $ranked end-1 end]
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  if {$skew > $skew_limit} {
    fail "clk skew [format %.1f $skew] ps over $skew_limit ps"
  }
}

# skew per bank copy and for the top's own pins
set groups {}
dict for {name latency} $latencies {
  set group $top
  foreach bank $banks {
    if {[string first $bank/ $name] == 0} {
      set group $bank
      break
    }
  }
  dict lappend groups $group $latency
}

# Offset between the top's registers and each bank's: the difference of their mean latencies, which the hold
# budgets between the levels count on (timing constraints document, "Hold budgets"); FLAT_OFFSET_LIMITS
# (CORNER=ps ...) bounds it at each corner.
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set offsets {}
set offset_limit ""
if {[info exists ::env(FLAT_OFFSET_LIMITS)]} {
  foreach entry $::env(FLAT_OFFSET_LIMITS) {
    lassign [split $entry =] name value
    if {$name eq $corner} {
      set offset_limit $value
    }
  }
}
if {[dict exists $groups $top]} {
  set top_mean [mean_of [dict get $groups $top]]
  foreach bank $banks {
    if {![dict exists $groups $bank]} {
      fail "no clock pin of $bank among the latencies"
      continue
    }
    set offset [expr {$top_mean - [mean_of [dict get $groups $bank]]}]
    dict set offsets $bank $offset
    if {$offset_limit ne "" && abs($offset) > $offset_limit} {
      fail [format "offset of the top's registers against %s %.1f ps, over %s ps" $bank $offset $offset_limit]
    }
  }
} else {
  fail "no clock pin of the top's own registers among the latencies"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set report [open $out_dir/result.txt w]
puts $report [format "%s: setup %.1f ps, hold %.1f ps, clk skew %.1f ps: %s" $corner $setup $hold $skew $verdict]
puts $report "top netlist $top_netlist"
puts $report "top parasitics $top_spef"
puts $report "block netlist $block_netlist"
puts $report "block parasitics $block_spef (for [join $banks {, }])"
puts $report "$unloaded drivers without a load and without parasitics"
puts $report [format "setup slack %.1f ps at %s (between registers)" $setup $setup_end]
puts $report [format "hold slack %.1f ps at %s (between registers)" $hold $hold_end]
puts $report [format "with the ports, for information: setup %.1f ps at %s, hold %.1f ps at %s" \
  $all_setup [worst_endpoint $out_dir/all_setup.rpt] $all_hold [worst_endpoint $out_dir/all_hold.rpt]]
puts $report [format "clk skew %.1f ps over %d clock pins (%d of them on %d register files)" $skew $pin_count $macro_pins $macro_count]
if {$pin_count > 0} {
  puts $report [format "earliest %.1f ps at %s" [lindex $earliest 1] [lindex $earliest 0]]
  puts $report [format "latest %.1f ps at %s" [lindex $latest 1] [lindex $latest 0]]
}
dict for {group values} $groups {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set offset ""
  if {[dict exists $offsets $group]} {
    set offset [format ", offset of the top's mean %+.1f ps" [dict get $offsets $group]]
  }
  puts $report [format "  %-8s %6d pins, latency %.1f to %.1f ps, mean %.1f ps%s" $group [llength $values] $low $high \
    [mean_of $values] $offset]
}
if {$offset_limit ne ""} {
  puts $report [format "offset limit at this corner %s ps" $offset_limit]
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
