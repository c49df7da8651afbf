# Flat timing summary

lassign $argv folder
set runs [lrange $argv 1 end]
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5}

# Late and early budgets of the partition's constraints by pin group, in ps
set budgets {ing 500 t5g_time 500 cfg_in 500 cfg_out 500 rst_n 500 scan_in 500 scan_out 500
  m_in 490 m_out 560}
set early_budgets {ing 0 t5g_time 0 cfg_in 0 cfg_out 0 rst_n 0 scan_in 0 scan_out 0
  m_in -18 m_out 0}

# Read every run's rows
set rows {}
foreach run $runs {
  set path $folder/$run/summary.tsv
  if {![file readable $path]} {
    puts "flat: FAIL no results for $run ($path)"
    exit 1
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    if {[llength $fields] < 6} {
      puts "flat: FAIL unparsed line in $path: $line"
      exit 1
    }
    dict set rows $run {*}[lrange $fields 2 4] [lrange $fields 5 end]
  }
  close $file
}

# Fetch one figure, failing on a missing row
proc figure {run owner side kind {index 0}} {
  if {![dict exists $::rows $run $owner $side $kind]} {
    puts "flat: FAIL $run has no row for $owner $side $kind"
    exit 1
  }
  lindex [dict get $::rows $run $owner $side $kind] $index
}

set text {}
proc line {args} { append ::text [format {*}$args] \n }

# Whole die
line "Flat timing of dstt_top with six u_port copies, extracted wires (ps)"
line ""
line "%-10s %9s %10s %9s  %s" run setup tns hold "worst setup path"
foreach run $runs {
  line "%-10s %9s %10s %9s  %s -> %s" $run [figure $run all max whole] [figure $run all max tns] \
    [figure $run all min whole] [figure $run all max whole 1] [figure $run all max whole 2]
}
line ""
line "%-10s %s" run "worst hold path"
foreach run $runs {
  line "%-10s %s -> %s" $run [figure $run all min whole 1] [figure $run all min whole 2]
}

# Each context, setup and hold in, out and inside
foreach run $runs {
  line ""
  line "%s: worst slack of each partition's paths (setup / hold)" $run
  line "%-8s %17s %17s %17s" partition in out inside
  foreach partition $partitions {
    set cells {}
    foreach kind {in out inside} {
      lappend cells "[figure $run $partition max $kind] / [figure $run $partition min $kind]"
    }
    line "%-8s %17s %17s %17s" $partition {*}$cells
  }
}

# Pin groups against the partition's budget
foreach run $runs {
  line ""
  line "%s: top side's share at each pin group, late (budget) and early (budget 0)" $run
  set header [format "%-9s %-5s %-3s %6s" group side dir budget]
  foreach partition $partitions { append header [format " %15s" $partition] }
  line "%s" $header
  foreach group {ing t5g_time cfg_in cfg_out rst_n scan_in scan_out m_in m_out} {
    if {![dict exists $rows $run u_port0 max pins:$group]} continue
    set edge [figure $run u_port0 max pins:$group 1]
    set direction [figure $run u_port0 max pins:$group 2]
    set budget [dict get $budgets $group]
    if {[string match scan_* $group] && [string match *_shift $run]} {
      set budget 3000
    }
    set row [format "%-9s %-5s %-3s %6s" $group $edge $direction $budget]
    foreach partition $partitions {
      append row [format " %15s" "[figure $run $partition max pins:$group] / [figure $run $partition min pins:$group]"]
    }
    line "%s" $row
  }
}

# Write and show it
set file [open $folder/summary.txt w]
puts -nonewline $file $text
close $file
puts -nonewline $text
puts "flat: wrote $folder/summary.txt"

# Hold every share of the top side to the partition's budgets. Outside shift
# the scan pins have no setup check, so they alone may give no late share.
set misses 0
foreach run $runs {
  foreach group {ing t5g_time cfg_in cfg_out rst_n scan_in scan_out m_in m_out} {
    set late [dict get $budgets $group]
    set shift [string match *_shift $run]
    if {[string match scan_* $group] && $shift} {
      set late 3000
    }
    set early [dict get $early_budgets $group]
    foreach partition $partitions {
      set used [figure $run $partition max pins:$group]
      set unchecked [expr {$used eq "-" && [string match scan_* $group] && !$shift}]
      if {$unchecked} {
        set used 0
      }
      if {![string is double -strict $used]} {
        puts "flat: FAIL $run gives no late share for $group of $partition ($used)"
        incr misses
      } elseif {$used > $late} {
        puts "flat: FAIL $run $partition $group takes $used ps of the top, over its $late ps budget"
        incr misses
      }
      set used [figure $run $partition min pins:$group]
      if {![string is double -strict $used]} {
        puts "flat: FAIL $run gives no early share for $group of $partition ($used)"
        incr misses
      } elseif {$used < $early} {
        puts "flat: FAIL $run $partition $group arrives at $used ps, earlier than its $early ps budget"
        incr misses
      }
    }
  }
}

# Pass only where every run meets setup and hold
foreach run $runs {
  foreach {kind name} {max setup min hold} {
    set slack [figure $run all $kind whole]
    if {![string is double -strict $slack]} {
      puts "flat: FAIL $run gives no $name slack ($slack)"
      incr misses
    } elseif {$slack < 0} {
      puts "flat: FAIL $run misses $name by [expr {-$slack}] ps"
      incr misses
    }
  }
}
if {$misses > 0} {
  puts "flat: FAIL $misses misses"
  exit 1
}
puts "flat: PASS every run meets setup and hold, and every share of the top lies within the partition's budgets"
