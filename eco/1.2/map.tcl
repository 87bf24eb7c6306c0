# ------------------------------------------------------------------
# map.tcl  release 1.2 tail-call disable on spare cells
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Net of one input of a cell, by pin name
proc input_net {inst pin_name} {
    return [net_of [$inst findITerm $pin_name]]
}

# Output net of the cell that feeds a register's D pin
proc data_driver {register} {
    return [driver_of [net_of [pin $register D]]]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [master_of $inst]]} {
        error "[$inst getName] is a [master_of $inst], not $pattern"
    }
}

# A net driven by an inverter whose input is the given net, preferring one
# that already feeds a cell of the given list
proc inverted_copy {net {users {}}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INVx* [master_of $inst]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            foreach user $users {
                foreach pin [$output getITerms] {
                    if {[$pin getInst] eq $user} {
                        return $output
                    }
                }
            }
            lappend found $output
        }
    }
    if {![llength $found]} {
        error "no inverter reads net [$net getName]"
    }
    return [lindex $found 0]
}

# ------------------------------------------------------------------
# Tail-call disable register
# ------------------------------------------------------------------

# The conditional enable of release 1.1 is the model: D = AO221 of hold and
# Q, load and the target bit, and reset. The new register takes the same
# hold and load terms, and bit 4 of the head target, which reaches
# working_target[4] inverted through the B input of its OAI21.
set model [data_driver $model_register]
expect_master $model AO221*
set hold [input_net $model A1]
set load [input_net $model B1]
set reset [input_net $model C]

set target_gate [data_driver $target_register]
expect_master $target_gate OAI21*
if {[input_net $target_gate A1] ne [net_of [pin $target_register QN]]} {
    error "$target_register does not hold through A1 of [$target_gate getName]"
}
set target_n [input_net $target_gate B]

set pop_gates {}
set push_gates {}
foreach slot {0 1} {
    lappend pop_gates [data_driver [format $pop_register $slot]]
    lappend push_gates [data_driver [format $push_register $slot]]
}

set flop [take_spare flop [concat [driver_of $hold] [driver_of $target_n] $pop_gates $push_gates]]
set disable_n [spare_output $flop QN ${disable_name}_n]

set inverter [take_spare inv [concat $flop $pop_gates $push_gates]]
join_pin [$inverter findITerm A] $disable_n
set disable [spare_output $inverter Y $disable_name]

set target_nor [take_spare nor2 [list $flop [driver_of $target_n] [driver_of $hold]]]
join_pin [$target_nor findITerm A] $reset
join_pin [$target_nor findITerm B] $target_n
set loaded [spare_output $target_nor Y ${disable_name}_loaded]

set next_gate [take_spare ao22 [list $flop [driver_of $hold] $target_nor]]
join_pin [$next_gate findITerm A1] $hold
join_pin [$next_gate findITerm A2] $disable
join_pin [$next_gate findITerm B1] $load
join_pin [$next_gate findITerm B2] $loaded
join_pin [$flop findITerm D] [spare_output $next_gate Y ${disable_name}_next]

set leaf [join_clock_leaf $flop $clock_leaf_match]
lassign [join_chain $flop $::env(ECO_METAL_CHAINS_IN) $out/16_map_chains.txt] chain after
puts "clock: [$flop getName] on [$leaf getName]"

# ------------------------------------------------------------------
# Push and pop bits of a tail-call slot
# ------------------------------------------------------------------

# Each bit's D is AO32: F1 valid and the slot's type term on the A side,
# the bit's own Q and not valid on the B side. The F1 valid pin moves to
# AOI21(disable, type bit, not valid) = valid & ~(disable & type bit), with
# type bit t0 for a pop and t2 for a push: the encodings make t0 tell a
# tail call from a return and t2 a tail call from a call. The type bit is
# read at the D of the slot's f2_slot_type register, which equals it while
# F1 is valid, so the late slot-type nets of F1 get no load.
foreach slot {0 1} pop_gate $pop_gates push_gate $push_gates {
    expect_master $pop_gate AO32*
    expect_master $push_gate AO32*
    set valid ""
    set valid_n ""
    foreach pin {A1 A2 A3} {
        foreach other {A1 A2 A3} {
            if {[input_net $pop_gate $pin] eq [input_net $push_gate $other]} {
                set valid [input_net $pop_gate $pin]
            }
        }
    }
    foreach pin {B1 B2} {
        foreach other {B1 B2} {
            if {[input_net $pop_gate $pin] eq [input_net $push_gate $other]} {
                set valid_n [input_net $pop_gate $pin]
            }
        }
    }
    if {$valid eq "" || $valid_n eq ""} {
        error "slot $slot: [$pop_gate getName] and [$push_gate getName] share no F1 valid net"
    }

    foreach {kind gate bit} [list pop $pop_gate 0 push $push_gate 2] {
        set type_data [net_of [pin [format $type_slot_register [expr {3 * $slot + $bit}]] D]]
        set type_gate [driver_of $type_data]
        set selects 0
        foreach iterm [$type_gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $valid} {
                set selects 1
            }
        }
        if {!$selects} {
            error "slot $slot: [$type_gate getName] does not select on F1 valid"
        }
        set valid_pin ""
        foreach pin {A1 A2 A3} {
            if {[input_net $gate $pin] eq $valid} {
                set valid_pin $pin
            }
        }

        set spare [take_spare aoi21 [list $gate $type_gate]]
        join_pin [$spare findITerm A1] $disable
        join_pin [$spare findITerm A2] $type_data
        join_pin [$spare findITerm B] $valid_n
        join_pin [$gate findITerm $valid_pin] [spare_output $spare Y slot${slot}_${kind}_valid]
    }
}

# ------------------------------------------------------------------
# Prediction type
# ------------------------------------------------------------------

# A taken tail call whose push bit is clear is reported as a jump: each
# type bit is XORed with jump = p0 & p2 & ~(p1 | push of the taken slot),
# which turns 5 into 2 and leaves every other type alone. The type nets
# are the D nets of the queue entries; every load of each moves behind its
# XOR, placed among those loads.
set type_nets {}
set type_loads {}
foreach bit {0 1 2} {
    set net [net_of [pin [format $type_register [expr {$type_first_bit + $bit}]] D]]
    lappend type_nets $net
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lappend type_loads $loads
}

set xors {}
foreach loads $type_loads {
    lappend xors [take_spare xor2 [lmap iterm $loads {$iterm getInst}]]
}
set jump_nor [take_spare nor2 $xors]
set type_nand [take_spare nand2 [list $jump_nor]]
set type_or [take_spare or2 [list $jump_nor]]

set taken_0_n [net_of [pin $taken_register QN]]
set taken_0 [inverted_copy $taken_0_n]
set taken_0_n_copy [inverted_copy $taken_0 [list [driver_of [lindex $type_nets 0]]]]
set push_0 [inverted_copy [net_of [pin [format $push_register 0] QN]]]
set push_1 [inverted_copy [net_of [pin [format $push_register 1] QN]]]
# The select goes beside the cells that already read both push bits and
# the taken bit, so that it adds little wire to the taken bit's net
set push_readers {}
foreach iterm [$push_0 getITerms] {
    foreach other [$push_1 getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] eq [$other getInst]} {
            lappend push_readers [$iterm getInst]
        }
    }
}
set push_select [take_spare ao22 [concat $push_readers [driver_of [lindex $type_nets 0]]]]
join_pin [$push_select findITerm A1] $taken_0
join_pin [$push_select findITerm A2] $push_0
join_pin [$push_select findITerm B1] $taken_0_n_copy
join_pin [$push_select findITerm B2] $push_1
set push_taken [spare_output $push_select Y taken_slot_push]

join_pin [$type_nand findITerm A] [lindex $type_nets 0]
join_pin [$type_nand findITerm B] [lindex $type_nets 2]
set type_nand_net [spare_output $type_nand Y prediction_type_not_5]
join_pin [$type_or findITerm A] [lindex $type_nets 1]
join_pin [$type_or findITerm B] $push_taken
set type_or_net [spare_output $type_or Y prediction_type_keep]
join_pin [$jump_nor findITerm A] $type_nand_net
join_pin [$jump_nor findITerm B] $type_or_net
set jump [spare_output $jump_nor Y prediction_tail_as_jump]

foreach bit {0 1 2} xor $xors net $type_nets loads $type_loads {
    set converted [spare_output $xor Y prediction_type_$bit]
    foreach iterm $loads {
        join_pin $iterm $converted
    }
    join_pin [$xor findITerm A] $net
    join_pin [$xor findITerm B] $jump
}
