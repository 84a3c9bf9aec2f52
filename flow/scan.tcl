proc is_register {master} {
  return [regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock ports behind a register's clock net, through buffers, gates and the clock muxes
proc clock_roots {net} {
  global clock_root_cache
  set name [$net getName]
  if {[info exists clock_root_cache($name)]} {
    return $clock_root_cache($name)
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $::env(CLOCK_PORTS)} {
      lappend roots [$bterm getName]
    }
  }
  set driver [output_iterm $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      # A clock gate passes only its clock
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      lappend roots {*}[clock_roots [$iterm getNet]]
    }
  }
  set clock_root_cache($name) [lsort -unique $roots]
  return $clock_root_cache($name)
}

# The functional clock of a register; the test clock only where nothing else reaches it
proc clock_domain {inst} {
  set roots [clock_roots [[$inst findITerm CLK] getNet]]
  set functional [lsearch -all -inline -not -exact $roots $::env(TEST_CLOCK)]
  if {[llength $functional]} {
    return [lindex $functional 0]
  }
  return [lindex $roots 0]
}

# First stage of a synchronizer: D comes, through buffers and inverters only, from a register of another domain
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[is_register $master]} {
      return [expr {[clock_domain $source] ne [clock_domain $inst]}]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return 0
    }
    set net [[$source getFirstInput] getNet]
  }
  return 0
}

proc remove_if_unloaded {inst} {
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getITermCount] + [[$output getNet] getBTermCount] > 1} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } else {
    odb::dbInst_destroy $inst
  }
  foreach net $inputs {
    set driver [output_iterm $net]
    if {$driver ne "" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      remove_if_unloaded [$driver getInst]
    }
  }
}

# SCAN FLOP SWAP
# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the SDFH of its drive and threshold voltage.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      if {[is_register $master]} {
        dict incr kept [$master getName]
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # Clock gates take scan_en on their test enable
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set old [$test getNet]
    if {$old eq $scan_enable} continue
    $test disconnect
    $test connect $scan_enable
    incr gates
    if {$old ne "NULL" && [$old getITermCount] + [$old getBTermCount] == 1} {
      remove_if_unloaded [[output_iterm $old] getInst]
    }
  }
  puts "scan: $swapped flops swapped, $gates clock gates tied to scan_en, registers left out: $kept"
}

proc serpentine {records band} {
  set keyed {}
  foreach record $records {
    lassign $record inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $record]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc nearest {records x y} {
  set best 0
  set distance Inf
  set index 0
  foreach record $records {
    set d [expr {abs([lindex $record 1] - $x) + abs([lindex $record 2] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $index
    }
    incr index
  }
  return $best
}

# SCAN STITCH
# Chains are cut from a serpentine order of the test-clock flops. Each other domain forms one run,
# inserted inside the chain nearest to it with a lockup latch on both sides, so every chain starts
# and ends on the test clock.
proc scan_stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set band 10.0
  set units [$block getDbUnitsPerMicron]

  set domains {}
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    dict lappend domains [clock_domain $inst] [list $inst $x $y]
    if {[is_first_stage $inst]} {
      dict set first_stages [$inst getName] 1
    }
  }
  set total 0
  dict for {domain records} $domains {
    incr total [llength $records]
  }
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
  }

  set core [serpentine [dict get $domains $::env(TEST_CLOCK)] $band]
  set runs {}
  dict for {domain records} $domains {
    if {$domain eq $::env(TEST_CLOCK)} continue
    set cx 0.0
    set cy 0.0
    foreach record $records {
      set cx [expr {$cx + [lindex $record 1]}]
      set cy [expr {$cy + [lindex $record 2]}]
    }
    set cx [expr {$cx / [llength $records]}]
    set cy [expr {$cy / [llength $records]}]
    set position [nearest $core $cx $cy]
    set chain [expr {min($chains - 1, $position * $chains / [llength $core])}]
    lappend runs [list $chain $cx $cy [serpentine $records $band]]
  }

  # Cut the test-clock order so that every chain reaches its length with the runs it takes
  set quotas $lengths
  foreach run $runs {
    set chain [lindex $run 0]
    lset quotas $chain [expr {[lindex $quotas $chain] - [llength [lindex $run 3]]}]
  }
  set order {}
  set offset 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set quota [lindex $quotas $chain]
    if {$quota < 2} {
      error "scan: chain $chain has no room for its test-clock ends"
    }
    set members [lrange $core $offset [expr {$offset + $quota - 1}]]
    incr offset $quota
    foreach run $runs {
      lassign $run target cx cy records
      if {$target != $chain} continue
      set at [expr {max(1, min([llength $members] - 1, [nearest $members $cx $cy]))}]
      set members [linsert $members $at {*}$records]
    }
    # A synchronizer's first stage must feed its second stage and no other cell but a flop's scan input,
    # so it may not stand where the chain changes domain and takes a lockup latch. Such a stage changes
    # places with the nearest flop before it in its own run that is not a first stage.
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set inst [lindex $members $index 0]
      if {![dict exists $first_stages [$inst getName]]} continue
      set domain [clock_domain $inst]
      if {[clock_domain [lindex $members [expr {$index + 1}] 0]] eq $domain} continue
      for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
        set candidate [lindex $members $other 0]
        if {[clock_domain $candidate] ne $domain} {
          error "scan: the run of $domain ends on first stages only"
        }
        if {![dict exists $first_stages [$candidate getName]]} break
      }
      if {$other < 0} {
        error "scan: chain $chain starts on a run of first stages"
      }
      set swap [lindex $members $other]
      lset members $other [lindex $members $index]
      lset members $index $swap
    }

    # A chain must not end on a synchronizer's first stage
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
      set inst [lindex $members $index 0]
      if {![dict exists $first_stages [$inst getName]] && [clock_domain $inst] eq $::env(TEST_CLOCK)} break
    }
    if {$index != $last} {
      set swap [lindex $members $index]
      lset members $index [lindex $members $last]
      lset members $last $swap
    }
    lappend order $members
  }

  set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach record [lindex $order $chain] {
      set inst [lindex $record 0]
      if {$previous ne "" && [clock_domain $previous] ne [clock_domain $inst]} {
        set name scan_lockup_${chain}_$lockups
        set latch [odb::dbInst_create $block $lockup_master $name]
        [$latch findITerm D] connect $link
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set link [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $link
        $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
        $latch setPlacementStatus PLACED
        incr lockups
      }
      [$inst findITerm SI] connect $link
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_qn]
      }
      set link [$output getNet]
      set previous $inst
    }

    # The chain's last output replaces the tie that held scan_out low
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $link
    set driver [output_iterm $old]
    if {$driver ne ""} {
      remove_if_unloaded [$driver getInst]
    } elseif {[$old getITermCount] == 0} {
      odb::dbNet_destroy $old
    }
  }

  set sizes {}
  foreach members $order {
    lappend sizes [llength $members]
  }
  puts "scan: [llength $order] chains of $sizes flops, $lockups lockup latches, [dict size $first_stages] synchronizer first stages"
}
