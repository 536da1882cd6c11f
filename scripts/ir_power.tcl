# ----------------------------------------------------------------------------
# ir_power.tcl    Instance power of the peak and bypass workloads
# ----------------------------------------------------------------------------

# Run from the checkout (make check-ir): IR_TRACE names the folder of the
# traced testbench runs, IR_OUT the folder for the power tables.
source [file dirname [info script]]/check_common.tcl

set trace_dir [check_env IR_TRACE]
set out_dir   [check_env IR_OUT]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Typical corner, as the sign-off power and IR checks use
read_cell_libraries TT
read_macro_views
read_check_db
set block [ord::get_db_block]

source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  puts "parasitics estimated from placement"
  estimate_parasitics -placement
}

# Port drive and load from the specification
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

# Before the clock tree is built a clock port drives thousands of pins, and
# the cells' internal power, looked up far beyond their tables' slews, comes
# out a hundred times too high. A clock without a tree therefore gets the
# sign-off limit of clock pin slew (60 ps) on every pin it reaches, and the
# figures are estimates.
set clock_slew_ps 60.0
set estimated 0
foreach clock {clk apb_pclk} {
  set tree [tree_of $clock]
  if {$tree eq ""} {
    check_fail "the database has no net on port $clock"
  }
  if {[dict get $tree buffers] > 0} continue
  set pins {}
  foreach name [dict get $tree loads] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      check_fail "clock load $name not found by the timer"
    }
    lappend pins $pin
  }
  set_assigned_transition $clock_slew_ps $pins
  puts "$clock has no tree: $clock_slew_ps ps assigned at its [llength $pins] loads"
  set estimated 1
}

# ----------------------------------------------------------------------------
# Signals to annotate
# ----------------------------------------------------------------------------

# Every register output, and every output of a clock gate, clamp or macro
# that the RTL instantiates, takes its toggle rate and duty from the RTL
# simulation (scripts/power_trace.sv), as do the input ports; the timer
# carries them through the logic. No clock is defined, so a gated clock
# toggles only as often as the simulation shows.
# A register's instance carries its RTL name with a "$_TYPE_" suffix
# (u_apb/count_q\[3\]$_SDFFE_PN0P_); kit cells and macros instantiated in the
# RTL keep their instance path. Generate scopes (g_lane\[0\].u_lane) are
# hierarchy levels in the VCD.
proc rtl_path {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_[A-Z0-9_]+_$} $name "" name
  return [string map {. /} $name]
}
proc request {path} {
  if {[regexp {^(.*)\[(\d+)\]$} $path -> base bit]} {
    return "$base $bit"
  }
  return "$path -1"
}

set requests {}
set targets  {}
set kinds    [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [rtl_path [get_full_name $inst]]
  if {[regexp {^(SDFH|DFFHQN|DFFASRHQN)} $cell]} {
    set pin [$inst find_pin QN]
    lappend requests [request $name]
    lappend targets [list $pin 1 register]
    dict incr kinds register
  } elseif {[regexp {^(ICG|AND2x2_ASAP7_75t_R$|fakeram)} $cell] && ![regexp {(^|/)_\d+_$} $name]} {
    # Clock gates, clamps and macros that the RTL instantiates; synthesis
    # names its own cells _N_
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[get_property $pin direction] ne "output"} continue
      set port [get_property $pin lib_pin_name]
      lappend requests [request "$name/$port"]
      lappend targets [list $pin 0 [expr {[string match fakeram* $cell] ? "macro" : "cell"}]]
    }
    $iterator finish
  }
}
foreach port [all_inputs] {
  lappend requests [request [get_full_name $port]]
  lappend targets [list $port 0 port]
}
set stream [open $out_dir/requests.txt w]
puts $stream [join $requests \n]
close $stream

# ----------------------------------------------------------------------------
# Power of each workload
# ----------------------------------------------------------------------------

# Peak: the workload run's steady-state window, with the specification's
# figures added to each macro. Bypass: the bypass_peak run's stretch with
# pwr_ack low, which is VDD_SW off, so the macros draw nothing.
set workloads [dict create \
  peak   [list $trace_dir/workload.vcd --figures $trace_dir/workload.log --window peak_start_ns peak_end_ns] \
  bypass [list $trace_dir/bypass_peak.vcd --while-port pwr_ack 0]]
set macro_mw [dict create \
  peak   [dict create fakeram_256x64 1.5 fakeram7_64x256 3.0] \
  bypass [dict create]]

dict for {workload arguments} $workloads {
  set answers $out_dir/$workload.activity
  set report [exec python3 $root/scripts/activity.py [lindex $arguments 0] $out_dir/requests.txt $answers \
                {*}[lrange $arguments 1 end]]
  puts $report
  if {![regexp {WINDOW (\S+) (\S+) ns, (\d+) clk cycles, (\d+) beats} $report -> from_ns to_ns cycles beats]} {
    check_fail "activity: no window in its report"
  }
  set stream [open $out_dir/$workload.window w]
  puts $stream "$from_ns $to_ns $cycles $beats"
  close $stream

  # Annotate; a register whose RTL name is not found keeps the propagated rate
  set stream  [open $answers]
  set missing [dict create]
  set averaged 0
  foreach target $targets {
    lassign $target object inverted kind
    if {[gets $stream line] < 0 || [llength $line] != 3} {
      check_fail "activity: $answers is short or unparsed at '$line'"
    }
    lassign $line density duty match
    if {$match eq "none"} {
      dict incr missing $kind
      if {$kind eq "port"} {
        sta::unset_power_input_port_activity $object
      } else {
        sta::unset_power_pin_activity $object
      }
      continue
    }
    if {$match eq "mean"} {
      incr averaged
    }
    if {$inverted} {
      set duty [expr {1.0 - $duty}]
    }
    if {$kind eq "port"} {
      sta::set_power_input_port_activity $object $density $duty
    } else {
      sta::set_power_pin_activity $object $density $duty
    }
  }
  close $stream

  # Tie cells hold their outputs; left alone, the timer gives them the
  # default input activity
  foreach inst [sta::network_leaf_instances] {
    if {[regexp {^TIE(HI|LO)} [get_property $inst ref_name] -> level]} {
      sta::set_power_pin_activity [$inst find_pin [expr {$level eq "HI" ? "H" : "L"}]] 0.0 \
        [expr {$level eq "HI" ? 1.0 : 0.0}]
    }
  }

  # Coverage: every port, gate and macro output, and 99% of the registers
  set registers [dict get $kinds register]
  set lost_registers [expr {[dict exists $missing register] ? [dict get $missing register] : 0}]
  set covered [expr {100.0 * ($registers - $lost_registers) / $registers}]
  puts [format "activity %s: %d of %d registers from the VCD (%.2f%%), %d of them at their signal's mean" \
          $workload [expr {$registers - $lost_registers}] $registers $covered $averaged]
  foreach kind {port cell macro} {
    if {[dict exists $missing $kind]} {
      check_fail "activity $workload: [dict get $missing $kind] $kind outputs have no signal in the VCD"
    }
  }
  if {$covered < 99.0} {
    check_fail [format "activity %s: only %.2f%% of the registers found in the VCD" $workload $covered]
  }

  # Per instance, with the specification's macro figures added
  set stream [open $out_dir/$workload.power w]
  set total 0.0
  set count 0
  foreach inst [sta::network_leaf_instances] {
    set cell  [get_property $inst ref_name]
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {![string is double -strict $watts]} {
      check_fail "power of [get_full_name $inst] ($cell) is '$watts'"
    }
    if {[dict exists $macro_mw $workload $cell]} {
      set watts [expr {$watts + [dict get $macro_mw $workload $cell] * 1e-3}]
    }
    puts $stream "[get_full_name $inst]\t$watts"
    set total [expr {$total + $watts}]
    incr count
  }
  close $stream
  puts [format "POWER %s %.3f mW over %d instances, window %s to %s ns, %d beats in %d cycles%s" \
          $workload [expr {$total * 1e3}] $count $from_ns $to_ns $beats $cycles \
          [expr {$estimated ? ", clock slew assigned" : ""}]]
}
