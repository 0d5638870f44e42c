set block [ord::get_db_block]
set halo $::env(CORE_MACRO_HALO)
set roles {
  RM_IHPSG13_1P_256x64_c2_bm_bist {north 0}
  RM_IHPSG13_1P_256x32_c2_bm_bist {north 1}
  RM_IHPSG13_1P_512x64_c2_bm_bist {south 0}
  RM_IHPSG13_1P_512x32_c2_bm_bist {south 1}
}

# one instance of each memory
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $roles $master]} {
    if {[dict exists $found $master]} {
      utl::error FLW 941 "$master has more than one instance"
    }
    dict set found $master $inst
  }
}
if {[dict size $found] != [dict size $roles]} {
  utl::error FLW 942 "found [dict keys $found] of [dict keys $roles]"
}

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_uy [$core yMax]
set halo_dbu [ord::microns_to_dbu $halo]
set site [ord::microns_to_dbu 0.48]

# posterior pair on the north edge with pins facing south, check pair mirrored
# on the south edge with pins facing north, both from the west edge so that the
# east strip stays free for the port logic
foreach side {north south} {
  set x $core_lx
  foreach position {0 1} {
    dict for {master role} $roles {
      if {$role ne [list $side $position]} {
        continue
      }
      set inst [dict get $found $master]
      set height [[$inst getMaster] getHeight]
      set width [[$inst getMaster] getWidth]
      if {$side eq "north"} {
        $inst setOrient R0
        set y [expr {$core_uy - $height}]
      } else {
        $inst setOrient MX
        set y $core_ly
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      utl::info FLW 943 "[$inst getName] ($master) at x [ord::dbu_to_microns $x] um, $side, [$inst getOrient]"
      set x [expr {$x + ((($width + $halo_dbu) + $site - 1) / $site) * $site}]
    }
  }
}

# keep-outs around each memory, clipped to the core
dict for {master inst} $found {
  set box [$inst getBBox]
  set lx [expr {max([$core xMin], [$box xMin] - $halo_dbu)}]
  set ly [expr {max([$core yMin], [$box yMin] - $halo_dbu)}]
  set ux [expr {min([$core xMax], [$box xMax] + $halo_dbu)}]
  set uy [expr {min([$core yMax], [$box yMax] + $halo_dbu)}]
  odb::dbBlockage_create $block $lx $ly $ux $uy
}
