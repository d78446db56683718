# =====================================================================
#  grid_stacks.tcl    via stacks for Metal1 rails that the grid left short
# =====================================================================
# Sourced after the grid is built (pdn_stacks.tcl, POST_PDN_TCL) and by
# the ECO's routing session (eco_route.tcl). The grid generator puts no
# via stack where a Metal1 rail comes within the SRAM grid's halo: the
# first row above the window banks W2 and W3 had its VDD rail joined to
# TopMetal1 only beyond the banks' ends, 700 um apart, and the base
# run's IR drop peaked on that rail (20.3 mV against 10 to 11 mV on the
# rows around it). Each rail gets the grid's own via stack wherever a
# TopMetal1 stripe of its net crosses it over standard-cell rows and
# no stack stands yet. Hooks are sourced inside a procedure, so the
# shared names are global.

# The grid's own stack from Metal1 up to a 4 um TopMetal1 stripe
set ::bdm_rail_stack {via1_2_4000_440_1_10_410_410 via2_3_4000_440_1_10_410_410
  via3_4_4000_440_1_10_410_410 via4_5_4000_440_1_10_410_410 via5_6_4000_440_1_4_840_840}

proc add_rail_stacks {{dry 0}} {
  set block [ord::get_db_block]
  set vias {}
  foreach name $::bdm_rail_stack {
    set via [$block findVia $name]
    if {$via eq "NULL" || $via eq ""} { error "grid_stacks: no via $name in the grid" }
    lappend vias $via
  }
  # Macros and placement blockages, where no stack may stand
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set total 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    set stripes {}
    set stacked [dict create]
    set swire [lindex [$net getSWires] 0]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          if {[[$box getBlockVia] getName] eq [lindex $::bdm_rail_stack 0]} {
            dict set stacked "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]" 1
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {$layer eq "TopMetal1" && [$box getDY] > [$box getDX]} {
          lappend stripes [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
        }
      }
    }
    set added 0
    foreach rail $rails {
      lassign $rail x0 x1 y
      foreach stripe $stripes {
        lassign $stripe x s0 s1 width
        if {$width != 4000} continue
        if {$x - 2000 < $x0 || $x + 2000 > $x1 || $y < $s0 || $y > $s1} continue
        if {[dict exists $stacked "$x,$y"]} continue
        set blocked 0
        foreach keepout $keepouts {
          lassign $keepout k0 k1 k2 k3
          if {$x + 2000 + $margin > $k0 && $x - 2000 - $margin < $k2 && $y + $margin > $k1 && $y - $margin < $k3} {
            set blocked 1
            break
          }
        }
        if {$blocked} continue
        if {!$dry} {
          foreach via $vias {
            odb::dbSBox_create $swire $via $x $y STRIPE
          }
        } elseif {$added < 5} {
          puts "Rail stacks: would add at [expr {$x / 1000.0}] [expr {$y / 1000.0}] on $name"
        }
        dict set stacked "$x,$y" 1
        incr added
      }
    }
    puts "Rail stacks: $added via stacks added on $name"
    incr total $added
  }
  return $total
}
