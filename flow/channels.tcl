# Brno-IST pin channel fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the column's macros by word, south to north
set column {}
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *] {
  set inst [sta::sta_to_db_inst $cell]
  regexp {g_data\\?\[(\d+)\\?\]} [$inst getName] -> word
  lappend column [list [[$inst getBBox] yMin] $word $inst]
}
set column [lsort -integer -index 0 $column]

# Keep cells out of the back gaps
# A cell in the slit between two macro backs reaches its nets only along the
# slit, and its wires then cross the macros, which have no vertical track left.
for {set i 1} {$i < [llength $column] - 1} {incr i 2} {
  set below [[lindex $column $i 2] getBBox]
  set above [[lindex $column [expr {$i + 1}] 2] getBBox]
  odb::dbBlockage_create $block [$below xMin] [$below yMax] [$below xMax] [$above yMin]
}
puts "channels: [expr {[llength $column] / 2 - 1}] back gaps blocked"

# Collect the cells that serve one macro
# These are the cells of its wrapper's generate block, the drivers of its
# pins other than the clock, the channel copies of the address and enable
# registers, and every tie cell that drives only those cells or the macro.
# Names are compared without the escapes that the netlist puts before brackets.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc macro_cells {block inst word} {
  set members {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      dict set members [[$net getFirstOutput] getInst] 1
    }
  }
  set driver [[[[$inst findITerm {A_ADDR[0]}] getNet] getFirstOutput] getInst]
  if {![regexp {^(u_memory\.g_channel\[\d+\]\.)} [plain_name $driver] -> copies]} {
    utl::error FLW 911 "channels: A_ADDR\[0\] of [$inst getName] is driven by [$driver getName]"
  }
  set prefix "u_memory.g_data\[$word\]."
  foreach other [$block getInsts] {
    set name [plain_name $other]
    if {$other ne $inst && ([string first $prefix $name] == 0 || [string first $copies $name] == 0)} {
      dict set members $other 1
    }
  }
  foreach tie [$block getInsts] {
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $tie} {
          continue
        }
        if {$load_inst ne $inst && ![dict exists $members $load_inst]} {
          set loads -1
          break
        }
        incr loads
      }
    }
    if {$loads > 0} {
      dict set members $tie 1
    }
  }
  return [dict keys $members]
}

# Fence each channel for the cells of its two macros
# The fence is exclusive, so that no other logic is placed in a channel and
# no net runs from one channel to the next across a macro. Its east edge is
# pulled back to the last whole site, since the macro's width is not one.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Leave the west pins a corridor at the mouth of their channel
# Their port buffers belong to no fence and must stand next to the pins, or
# the pins drive 800 um of channel unbuffered. The first 20 sites (9.6 um) of
# the pin channel's rows are kept out of its fence.
set pin_ys {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [[$block getDieArea] xMin]} {
      lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set corridor [expr {20 * $site_width}]
for {set pair 0} {$pair < [llength $column] / 2} {incr pair} {
  lassign [lindex $column [expr {2 * $pair}]] -> south_word south
  lassign [lindex $column [expr {2 * $pair + 1}]] -> north_word north
  set bottom [[$south getBBox] yMax]
  set top [[$north getBBox] yMin]
  set region [odb::dbRegion_create $block "channel_$pair"]
  $region setRegionType EXCLUSIVE
  set west [[$south getBBox] xMin]
  foreach y $pin_ys {
    if {$y > $bottom && $y < $top} {
      set west [expr {[[$south getBBox] xMin] + $corridor}]
      puts "channels: channel $pair keeps a corridor of [expr {double($corridor) / $dbu}] um for the west pins"
      break
    }
  }
  set east [expr {[[$south getBBox] xMin] + ([[$south getBBox] getDX] / $site_width) * $site_width}]
  odb::dbBox_create $region $west $bottom $east $top
  set group [odb::dbGroup_create $region "channel_$pair"]
  # Members join the group in the order of their names. Sorted as OpenDB
  # handles, which are memory addresses, the order changed from run to run,
  # and the detailed placer, which follows it, placed the cells differently.
  set members {}
  foreach member [concat [macro_cells $block $south $south_word] [macro_cells $block $north $north_word]] {
    dict set members [$member getName] $member
  }
  foreach name [lsort [dict keys $members]] {
    $group addInst [dict get $members $name]
  }
  puts "channels: channel $pair fences [dict size $members] cells of words $south_word and $north_word"
}
