# ------------------------------------------------------------------
# congestion_map.tcl  global routes and routing grids of a layout
# ------------------------------------------------------------------

# Reads the database and writes into CONGESTION_OUT only, so no stage
# output changes
set database $::env(CONGESTION_DATABASE)
set out $::env(CONGESTION_OUT)
file mkdir $out

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "$database holds no gcell grid, so it was not global routed"
}

# ------------------------------------------------------------------
# Routing guides
# ------------------------------------------------------------------

write_guides $out/groute.guide
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}

# ------------------------------------------------------------------
# Die, gcells, layers and tracks
# ------------------------------------------------------------------

set file [open $out/grid.txt w]
puts $file "database    $database"
puts $file "units       [$block getDefUnits]"
puts $file "guided_nets $guided"
set die [$block getDieArea]
puts $file "die         [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $file "core        [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $file "gcell_x     [$grid getGridX]"
puts $file "gcell_y     [$grid getGridY]"

foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    puts $file [format "layer       %-4s %-10s %d %d %d" [$layer getName] [$layer getDirection] \
        [$layer getPitch] [$layer getWidth] [$layer getSpacing]]
}

foreach track_grid [$block getTrackGrids] {
    set name [[$track_grid getTechLayer] getName]
    for {set index 0} {$index < [$track_grid getNumGridPatternsX]} {incr index} {
        puts $file "tracks      $name X [$track_grid getGridPatternX $index]"
    }
    for {set index 0} {$index < [$track_grid getNumGridPatternsY]} {incr index} {
        puts $file "tracks      $name Y [$track_grid getGridPatternY $index]"
    }
}

# ------------------------------------------------------------------
# Macros and their obstructions
# ------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $file [format "macro       %s %s %s %d %d %d %d" [$inst getName] [$master getName] [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set masters [$master getName] $master
}
dict for {name master} $masters {
    puts $file "master      $name [$master getWidth] [$master getHeight]"
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            puts $file "master_obs  $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

# ------------------------------------------------------------------
# Power grid shapes and routing obstructions
# ------------------------------------------------------------------

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            puts $file "power       [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        puts $file "obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
puts $file "end"
close $file

puts "wrote $out/groute.guide and $out/grid.txt"
