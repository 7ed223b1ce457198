# ----------------------------------------------------------------------
# worst_paths.tcl
# Worst path of each class on the routed layout
# ----------------------------------------------------------------------

foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)

set spef $::env(REPORT_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# The port budgets ask for clock arrivals while the constraints are read,
# and the timer then keeps nets reduced without the port loads that follow.
# Reading the parasitics again brings those loads in.
read_spef $spef

set check  $::env(WORST_CHECK)
set mode   $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set out    [open $::env(WORST_OUT) w]
set block  [ord::get_db_block]

# A failed run leaves no part of the table behind.
proc error_out {text} {
  puts "ERROR: $text"
  catch {close $::out}
  file delete $::env(WORST_OUT)
  exit 1
}

# ======================================================================
# Parasitics against the layout
# ======================================================================

# Every net with a load must carry extracted parasitics. A SPEF of an
# older layout leaves the nets of new or renamed cells without them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error_out "parasitic annotation report not understood"
}
set loaded {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error_out "unannotated driver $name not found in the layout"
  }
  if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                         || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend loaded [get_full_name $net]
  }
}
if {$partial > 0 || [llength $loaded] > 0} {
  error_out [format "%s does not match the layout: %d loaded nets without parasitics (%s), %d partly annotated" \
    $spef [llength $loaded] [lrange $loaded 0 4] $partial]
}

# ======================================================================
# Groups of start and end points
# ======================================================================

proc matched {label objects} {
  if {![llength $objects]} {
    error_out "$label matches nothing"
  }
  return $objects
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [get_cells [$inst getName]]
  }
}
matched "SRAM macros" $srams
set sram_names [lmap sram $srams {get_full_name $sram}]
set flops {}
set flop_names {}
foreach cell [all_registers -cells] {
  if {[get_full_name $cell] ni $sram_names} {
    lappend flops $cell
    dict set flop_names [get_full_name $cell] 1
  }
}

# Registers of a name pattern; gates that share the prefix are left out.
proc registers {pattern} {
  global flop_names
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[dict exists $flop_names [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return [matched $pattern $found]
}

set trellis     [registers u_acs_array.*]
set delta       [registers u_acs_array.delta*]
set rows        [registers u_reliability_update.*]
set ring_fields [registers u_config_ring.chain*]
set cic         [registers u_cic_decimator.*]
set nco         [registers u_nco.*]
set derotator   [registers u_derotator.*]
set interpolate [registers u_timing_interpolator.*]
set filter      [registers u_matched_filter.*]
set detector    [registers u_branch_metric.differential*]
set survivor    [registers u_survivor_store.write_word*]

# the ceiling field, in the ECO revision only
set ceiling {}
foreach cell $ring_fields {
  if {[regexp {chain\\?\[(188|189|190|191)\\?\]} [get_full_name $cell]]} {
    lappend ceiling $cell
  }
}
set chan_inputs [matched chan_*                 [get_ports -quiet {chan_valid chan_first chan_i[*] chan_q[*]}]]
set soft_out    [matched soft_*                 [get_ports -quiet {soft_valid soft_last soft_data[*]}]]

# Class name, then the options that select its paths.
if {$check eq "setup"} {
  set classes [list \
    [list "CIC decimator"             -from $cic -to $cic] \
    [list "into the interpolator"     -to $interpolate] \
    [list "NCO to derotator"          -from $nco -to $derotator] \
    [list "derotator to filter"       -from $derotator -to $filter] \
    [list "filter to detector"        -from $filter -to $detector] \
    [list "trellis to survivor word"  -from $trellis -to $survivor] \
    [list "trellis loop"              -from $trellis -to $trellis] \
    [list "metric difference to rows" -from $delta -to $rows] \
    [list "metric difference through the exit value" -from $delta -to $survivor] \
    [list "SRAM read to register"     -from $srams -to $flops] \
    [list "register to SRAM"          -from $flops -to $srams] \
    [list "channelizer link in"       -from $chan_inputs -to $flops] \
    [list "chan_ready out"            -to [get_ports chan_ready]] \
    [list "soft stream out"           -to $soft_out] \
    [list "soft_ready in"             -from [get_ports soft_ready] -to $flops] \
    [list "ring fields into core"     -from $ring_fields -to [get_clocks clk]]]
  if {[llength $ceiling]} {
    lappend classes [list "ceiling field into core" -from $ceiling -to [get_clocks clk]]
  }
  set delay max
} else {
  set classes {}
  foreach clock [all_clocks] {
    lappend classes [list "into [get_name $clock]" -to $clock]
  }
  set delay min
}
lappend classes [list "all paths"]

# ======================================================================
# Stages of a path
# ======================================================================

proc short_cell {pin} {
  regsub {^sky130_fd_sc_hd__} [get_property [$pin instance] ref_name] {} cell
  return $cell
}

# The clock pin whose arc reaches a register or SRAM pin, or nothing.
proc clock_pin_of {pin} {
  if {[catch {get_timing_edges -to $pin} edges]} {
    return ""
  }
  foreach edge $edges {
    set from [get_property $edge from_pin]
    if {[get_property $from is_clock] || [get_property $from is_register_clock]} {
      return $from
    }
  }
  return ""
}

# Stages as {delay kind name detail}: the launch from the clock pin, then
# each cell and each wire between the points of the path, which are given
# as {pin arrival} pairs. Every bound in these constraints ignores clock
# latency, as sign-off asks of crossings, so a path under one starts at
# the clock edge itself.
proc stages {points edge_time ignores_latency delay} {
  lassign [lindex $points 0] first_pin previous
  set found {}
  set clock_pin [clock_pin_of $first_pin]
  if {$clock_pin ne ""} {
    set time [expr {$previous - $edge_time}]
    if {!$ignores_latency} {
      set time [expr {$time - [get_property $clock_pin arrival_${delay}_rise]}]
    }
    lappend found [list $time cell "[get_full_name $clock_pin] to [get_property $first_pin lib_pin_name]" [short_cell $first_pin]]
  }
  foreach point [lrange $points 1 end] {
    lassign $point pin arrival
    if {[get_property $pin direction] eq "output"} {
      lappend found [list [expr {$arrival - $previous}] cell [get_full_name [$pin instance]] [short_cell $pin]]
    } else {
      lappend found [list [expr {$arrival - $previous}] wire [get_full_name [get_nets -of_objects $pin]] ""]
    }
    set previous $arrival
  }
  return $found
}

# Capture latency less launch latency between two clocked pins, each
# midway between early and late, so that derates and their common part
# stay out; empty where either end is a port or the bound ignores latency.
proc midway {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc skew {points ignores_latency} {
  set launch [clock_pin_of [lindex $points 0 0]]
  set capture [clock_pin_of [lindex $points end 0]]
  if {$ignores_latency || $launch eq "" || $capture eq ""} {
    return ""
  }
  return [expr {[midway $capture] - [midway $launch]}]
}

# ======================================================================
# Worst path of each class
# ======================================================================

set title [format "%s, mode %s, corner %s, clk period %.2f ns" [string totitle $check] $mode $corner \
  [get_property [get_clocks clk] period]]
puts $out $title
puts $out [string repeat - [string length $title]]
puts $out [format "%-26s %7s %7s %5s %6s  %s" Class Slack Skew Cells Wires "Start and end"]

set contributors 3
set worst_slack ""
foreach class $classes {
  set options [lrange $class 1 end]
  set worst ""
  foreach end [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error_out "class [lindex $class 0] matches no constrained path"
  }

  # The timer frees its path ends at the next arrival query, so each is
  # read out in full before any pin is looked at.
  set slack [get_property $worst slack]
  set start_name [get_full_name [get_property $worst startpoint]]
  set end_name [get_full_name [get_property $worst endpoint]]
  set edge_time [sta::time_sta_ui [lindex [[get_property $worst startpoint_clock] waveform] 0]]
  set ignores_latency [$worst is_path_delay]
  set points [lmap point [get_property $worst points] {list [get_property $point pin] [get_property $point arrival]}]

  if {[lindex $class 0] eq "all paths"} {
    set worst_slack $slack
  }
  set path_stages [stages $points $edge_time $ignores_latency $delay]
  set cells [llength [lsearch -all -index 1 $path_stages cell]]
  set wires 0.0
  foreach stage [lsearch -all -inline -index 1 $path_stages wire] {
    set wires [expr {$wires + [lindex $stage 0]}]
  }
  set clock_skew [skew $points $ignores_latency]
  set skew_text -
  if {$clock_skew ne ""} {
    set skew_text [format %+.3f [expr {round($clock_skew * 1000) / 1000.0}]]
  }
  puts $out [format "%-26s %7.3f %7s %5d %6.3f  %s -> %s" [lindex $class 0] $slack $skew_text $cells $wires \
    $start_name $end_name]

  set largest {}
  foreach stage [lrange [lsort -real -decreasing -index 0 $path_stages] 0 [expr {$contributors - 1}]] {
    lassign $stage time kind name detail
    lappend largest [string trim [format "%.3f %s %s %s" $time $kind $name $detail]]
  }
  puts $out [format "%-26s %7s %7s %5s %6s  largest: %s" "" "" "" "" "" [join $largest "; "]]
}

# ======================================================================
# Agreement with sign-off
# ======================================================================

# Sign-off's report is compared when its DEF is this layout's. The slack
# of all paths must then equal the least slack of its items of this kind.
set kinds [expr {$check eq "setup" ? {setup output_setup recovery gating_setup} : {hold output_hold removal gating_hold}}]
set report $::env(WORST_SIGNOFF_REPORT)
set tolerance 0.002
if {![file exists $report]} {
  puts $out "Sign-off: no report at $report, not compared"
} else {
  set channel [open $report]
  set text [read $channel]
  close $channel

  set digest [lindex [exec sha256sum $::env(REPORT_DEF)] 0]
  set same_layout [expr {[string first "\"$digest\"" $text] >= 0}]

  set signoff_slack ""
  set signoff_text ""
  foreach {-> kind item_text} [regexp -all -inline "\"name\":\\s*\"(\[a-z_\]+)/$mode/$corner\",\\s*\"status\":\\s*\"\[a-z\]+\",\\s*\"text\":\\s*\"(\[^\"\]*)\"" $text] {
    if {$kind ni $kinds || ![scan $item_text %f value]} {
      continue
    }
    if {$signoff_slack eq "" || $value < $signoff_slack} {
      set signoff_slack $value
      set signoff_text "$kind: $item_text"
    }
  }

  if {$signoff_slack eq ""} {
    puts $out "Sign-off: $report has no $check items for $mode at $corner, not compared"
  } elseif {!$same_layout} {
    puts $out [format "Sign-off: %s (%s), of another layout, not compared" $signoff_slack $signoff_text]
  } else {
    set difference [expr {round(($worst_slack - $signoff_slack) * 10000) / 10000.0}]
    puts $out [format "Sign-off: %.3f (%s), here %.3f, difference %+.4f" $signoff_slack $signoff_text $worst_slack $difference]
    if {abs($difference) > $tolerance} {
      error_out [format "worst %s slack %.4f differs from sign-off's %.4f" $check $worst_slack $signoff_slack]
    }
  }
}
puts $out ""
close $out
