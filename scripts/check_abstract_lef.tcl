source [file join [file dirname [info script]] .. flow halmahera_dmc setup.tcl]

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "miss: $text"
}
proc finish {} {
    if {[llength $::misses]} {
        puts "check_abstract_lef: FAIL ([llength $::misses] misses)"
        exit 1
    }
    puts "check_abstract_lef: PASS"
    exit 0
}

foreach name {CHECK_DB CHECK_LEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "check_abstract_lef: FAIL: no file in $name"
        exit 1
    }
}
set database $::env(CHECK_DB)
set abstract $::env(CHECK_LEF)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "database [file normalize $database]"
puts "abstract [file normalize $abstract]"

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}
proc box_text {box} {
    join [lmap value $box { microns $value }]
}
proc db_box {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# what is left of a box once a cut is taken out, as up to four boxes
proc box_minus {box cut} {
    lassign $box x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        return [list $box]
    }
    set pieces {}
    set mid_y0 [expr {max($y0, $cy0)}]
    set mid_y1 [expr {min($y1, $cy1)}]
    if {$cy0 > $y0} {
        lappend pieces [list $x0 $y0 $x1 $cy0]
    }
    if {$cy1 < $y1} {
        lappend pieces [list $x0 $cy1 $x1 $y1]
    }
    if {$cx0 > $x0} {
        lappend pieces [list $x0 $mid_y0 $cx0 $mid_y1]
    }
    if {$cx1 < $x1} {
        lappend pieces [list $cx1 $mid_y0 $x1 $mid_y1]
    }
    return $pieces
}

# a part of a box that no box of a list covers, empty when the list covers
# it all, or "undecided" after too many pieces
proc uncovered {box covers} {
    set pending [list $box]
    set steps 0
    while {[llength $pending]} {
        if {[incr steps] > 100000} {
            return undecided
        }
        set piece [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set hit {}
        foreach cover $covers {
            if {[overlaps $piece $cover]} {
                set hit $cover
                break
            }
        }
        if {![llength $hit]} {
            return $piece
        }
        lappend pending {*}[box_minus $piece $hit]
    }
    return {}
}

proc require_cover {what box covers} {
    set gap [uncovered $box $covers]
    if {$gap eq "undecided"} {
        miss "$what: coverage undecided after 100000 pieces"
    } elseif {[llength $gap]} {
        miss "$what: [box_text $gap] uncovered"
    }
}

proc overlaps {a b} {
    lassign $a x0 y0 x1 y1
    lassign $b cx0 cy0 cx1 cy1
    expr {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0}
}

# abstract
# Every line must be one of the forms that an abstract of a block uses, so
# that nothing in the file goes unread.
set size {}
set class {}
set origin {0 0}
set pins [dict create]
set obstructions [dict create]
set section {}
set pin {}
set layer {}
set number 0
set input [open $abstract]
foreach line [split [read $input] "\n"] {
    incr number
    set words [regexp -all -inline {[^\s;]+} $line]
    set key [lindex $words 0]
    switch -- $key {
        "" - VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - DATABASE - FOREIGN - SYMMETRY - SHAPE - PORT {}
        MACRO {
            set section macro
        }
        CLASS {
            set class [lindex $words 1]
        }
        SIZE {
            set size [lmap value [list [lindex $words 1] [lindex $words 3]] {
                expr {round($value * $dbu)}
            }]
        }
        ORIGIN {
            set origin [lmap value [lrange $words 1 2] { expr {round($value * $dbu)} }]
        }
        PIN {
            set section pin
            set pin [lindex $words 1]
            dict set pins $pin {direction {} use {} shapes {}}
        }
        DIRECTION {
            dict set pins $pin direction [lindex $words 1]
        }
        USE {
            dict set pins $pin use [lindex $words 1]
        }
        OBS {
            set section obs
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            set box [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
            if {[llength $words] != 5} {
                miss "line $number: unread rectangle: $line"
            } elseif {$section eq "pin"} {
                dict with pins $pin {
                    lappend shapes [list $layer {*}$box]
                }
            } elseif {$section eq "obs"} {
                dict lappend obstructions $layer $box
            } else {
                miss "line $number: rectangle outside a pin or obstruction: $line"
            }
        }
        END {
            if {$section eq "obs" && [llength $words] == 1} {
                set section macro
            } elseif {$section eq "pin" && [lindex $words 1] eq $pin} {
                set section macro
            }
        }
        default {
            miss "line $number: unread line: $line"
        }
    }
}
close $input
if {![llength $size] || ![dict size $pins]} {
    puts "check_abstract_lef: FAIL: no SIZE or no PIN in $abstract"
    exit 1
}

# outline
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {$class ne "BLOCK"} {
    miss "class $class, not BLOCK"
}
if {$size ne [list $width $height]} {
    miss "size [box_text $size] against the die's [box_text [list $width $height]]"
}
if {$origin ne [list [expr {-[$die xMin]}] [expr {-[$die yMin]}]]} {
    miss "origin [box_text $origin] against the die's corner [microns [$die xMin]] [microns [$die yMin]]"
}
puts "outline [box_text [list $width $height]] um"

# pins, the supply pins on the TopMetal2 landing bars
set layout_pins [dict create]
set bars [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[db_box $box]]
        }
    }
    dict set layout_pins $name $shapes
    if {![dict exists $pins $name]} {
        miss "pin $name has no PIN"
        continue
    }
    set direction [dict get $pins $name direction]
    set use [dict get $pins $name use]
    set type [$bterm getSigType]
    if {$direction ne [$bterm getIoType]} {
        miss "pin $name is $direction, in the layout [$bterm getIoType]"
    }
    if {$type in {POWER GROUND}} {
        if {$use ne $type} {
            miss "pin $name has USE $use, in the layout $type"
        }
    } elseif {$use ne "SIGNAL"} {
        miss "pin $name has USE $use, not SIGNAL"
    }
    set lef_shapes [lsort [dict get $pins $name shapes]]
    if {$lef_shapes ne [lsort $shapes]} {
        miss "pin $name: [join [lmap shape $lef_shapes { string cat [lindex $shape 0] " " [box_text [lrange $shape 1 end]] }] {, }]\
            in the abstract, [join [lmap shape $shapes { string cat [lindex $shape 0] " " [box_text [lrange $shape 1 end]] }] {, }] in the layout"
    }
    if {$type in {POWER GROUND}} {
        set net [$bterm getNet]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    dict lappend bars $name [db_box $box]
                }
            }
        }
        set north 0
        set south 0
        foreach shape $lef_shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$layer ne "TopMetal2"} {
                miss "pin $name has a shape on $layer, not TopMetal2"
                continue
            }
            set on_bar 0
            if {[dict exists $bars $name]} {
                set on_bar [expr {![llength [uncovered [list $x0 $y0 $x1 $y1] [dict get $bars $name]]]}]
            }
            if {!$on_bar} {
                miss "pin $name shape [box_text [list $x0 $y0 $x1 $y1]] lies off the $name TopMetal2 bars"
            }
            if {$y0 + $y1 > [$die yMin] + [$die yMax]} {
                incr north
            } else {
                incr south
            }
        }
        if {$north != 3 || $south != 3} {
            miss "pin $name has $north tap sites on the north edge and $south on the south, not three on each"
        }
    }
}
foreach name [dict keys $pins] {
    if {![dict exists $layout_pins $name]} {
        miss "PIN $name is no port of the layout"
    }
}
puts "pins [dict size $pins] in the abstract, [dict size $layout_pins] in the layout"

# obstructions on every routing layer through TopMetal1
# The keep-out is the northeast quarter of the die width by a fifth of its
# height. A layer's routed area is the bounding box of its wire centre lines
# and special wires.
set keepout [list [expr {[$die xMax] - $width / 4}] [expr {[$die yMax] - $height / 5}] [$die xMax] [$die yMax]]
set routed [dict create]
proc extend {layer x0 y0 x1 y1} {
    if {![dict exists $::routed $layer]} {
        dict set ::routed $layer [list $x0 $y0 $x1 $y1]
        return
    }
    lassign [dict get $::routed $layer] bx0 by0 bx1 by1
    dict set ::routed $layer [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                extend [[$decoder getLayer] getName] $x $y $x $y
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                extend [[$box getTechLayer] getName] {*}[db_box $box]
            }
        }
    }
}
if {![dict size $routed]} {
    puts "check_abstract_lef: FAIL: no wire in $database"
    exit 1
}
puts "keep-out [box_text $keepout]"
dict for {layer box} $routed {
    puts "routed area on $layer [box_text $box]"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName] [db_box [$inst getBBox]]
    }
}
set covered_layers {}
foreach tech_layer [[[ord::get_db] getTech] getLayers] {
    if {[$tech_layer getType] ne "ROUTING"} {
        continue
    }
    set layer [$tech_layer getName]
    if {$layer eq "TopMetal2"} {
        break
    }
    set covers {}
    if {[dict exists $obstructions $layer]} {
        set covers [dict get $obstructions $layer]
    }
    require_cover "keep-out on $layer" $keepout $covers
    if {[dict exists $routed $layer]} {
        require_cover "routed area on $layer" [dict get $routed $layer] $covers
    }
    foreach {name box} $macros {
        require_cover "macro $name on $layer" $box $covers
    }
    lappend covered_layers $layer
}
puts "layers checked for obstructions: $covered_layers, [expr {[llength $macros] / 2}] macros"

# TopMetal2 obstructed over the bars alone, clear of every supply pin
set top_obstructions {}
if {[dict exists $obstructions TopMetal2]} {
    set top_obstructions [dict get $obstructions TopMetal2]
}
set all_bars [concat {*}[dict values $bars]]
set supply_shapes {}
foreach name [dict keys $bars] {
    foreach shape [dict get $layout_pins $name] {
        lappend supply_shapes [lrange $shape 1 end]
    }
}
foreach box $top_obstructions {
    if {[llength [uncovered $box $all_bars]]} {
        miss "TopMetal2 obstruction [box_text $box] reaches beyond the landing bars"
    }
    foreach shape $supply_shapes {
        if {[overlaps $box $shape]} {
            miss "TopMetal2 obstruction [box_text $box] covers the tap site [box_text $shape]"
        }
    }
}
foreach bar $all_bars {
    require_cover "TopMetal2 bar [box_text $bar], by obstructions and tap sites" $bar [concat $top_obstructions $supply_shapes]
}
puts "TopMetal2: [llength $top_obstructions] obstructions, [llength $all_bars] bars, [llength $supply_shapes] tap sites"

finish
