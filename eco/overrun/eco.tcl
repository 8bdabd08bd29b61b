# Weights-overrun field of STATUS, on spare cells by the register file

# The patch, per channel c, as the patched register file's fan-in cones give
# it (make eco-cones). Net names ending in _n are active low.
#   both_set_n  = NAND2(weights_ready[c], status[c])
#   clear_data  = NOR2(status_clear_n, data_n[c])            this write clears STATUS[c]
#   set         = NOR2(both_set_n, clear_data)               set unless this write clears STATUS[c]
#   keep        = ovr & ~(status_clear & data[6+c]), as
#                 NOR2(overrun_n[c], NOR2(status_clear_n, data_n[6+c])) in channels 0 and 1, or
#                 OA21(status_clear_n, data_n[6+c], overrun) in channels 2 and 3
#   next        = OA21(keep, set, core_reset_n)              into the spare flop's D
#   overrun     = INV(overrun_n[c])
#   read        = AO21(status_read, overrun, value[6+c])     into the read multiplexer of read_data[6+c]
# and once for all channels:
#   status_read = INV(NAND2(address_2, request_write_n))     a read of STATUS
# status_clear_n and core_reset_n reach the patch through spare buffers, so
# that their drivers see one short load each. Each overrun bit is a spare flop,
# already clocked and on its chain. Its QN keeps driving the chain and also
# feeds the patch. The two forms of keep share the groups' NOR2 and OA21 cells
# out, so that every cell stands within about 50 um of the register file.

set block [ord::get_db_block]
set eco_nets {}

# Find a cell of the base by its name in the netlist
proc base_inst {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    puts "eco: FAILED: no cell $name in the base"
    exit 1
}

# Find a net of the base, and check the pin that drives it
proc base_net {name driver} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "eco: FAILED: no net $name in the base"
        exit 1
    }
    lassign [split $driver /] inst_name pin
    set inst [base_inst $inst_name]
    if {[[$inst findITerm $pin] getNet] ne $net} {
        puts "eco: FAILED: net $name is not driven by $driver"
        exit 1
    }
    return $net
}

# Find the net on a pin of a base cell
proc pin_net {inst_name pin} {
    return [[[base_inst $inst_name] findITerm $pin] getNet]
}

# Take a spare cell, and release it for its new connections
proc spare {name} {
    if {![string match spare_* $name]} {
        puts "eco: FAILED: $name is not a spare cell"
        exit 1
    }
    set inst [base_inst $name]
    $inst setDoNotTouch 0
    return $inst
}

# Connect a pin of a cell to a net, taking it off its old net
proc hook {inst pin net} {
    global eco_nets
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        puts "eco: FAILED: [$inst getName] has no pin $pin"
        exit 1
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend eco_nets [$old getName]
    }
    $iterm connect $net
    lappend eco_nets [$net getName]
    puts "eco: [$inst getName]/$pin on [$net getName]"
}

# Check that a net is the inverse of a flop's QN, through one inverter
proc inverse_of {net flop_name} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set input [$driver findITerm A]
            if {[string match INV* [[$driver getMaster] getName]] && $input ne "NULL"
                && [$input getNet] eq [pin_net $flop_name QN]} {
                return
            }
        }
    }
    puts "eco: FAILED: net [$net getName] does not carry $flop_name"
    exit 1
}

# Make a new net
proc eco_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        puts "eco: FAILED: net $name exists already"
        exit 1
    }
    return $net
}

# Signals of the base that the patch reads
set status_clear_n [base_net _12368_ _21665_/Y]
set address_2 [base_net _12150_ _21447_/Y]
set request_write_n [pin_net {u_ring_node.request_write$_DFFE_PP_} QN]
# The core reset reaches C1 of the status bits' gates from synthesis's
# inverter _17530_, through the buffers and inverters that timing repair adds
# after it, whose nets can run on M5 and above over the patch's spares, where
# the router would join a new branch. The patch takes the reset at the
# inverter's own net, _08101_, after checking that C1 of the status gate
# carries the same level.
set core_reset_n [base_net _08101_ _17530_/Y]
set reset_source [pin_net _17530_ A]
set net [pin_net _21666_ C1]
set inversions 0
for {set steps 0} {$net ne $reset_source} {incr steps} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set master [expr {$driver eq "NULL" ? "none" : [[$driver getMaster] getName]}]
    if {$steps == 8 || ![string match {[BI][UN][FV]*} $master]} {
        puts "eco: FAILED: C1 of _21666_ does not reach the input of _17530_ through buffers and inverters ([$net getName] from $master)"
        exit 1
    }
    if {[string match INV* $master]} {
        incr inversions
    }
    set net [[$driver findITerm A] getNet]
}
if {$inversions % 2 != 1} {
    puts "eco: FAILED: C1 of _21666_ carries the input of _17530_, not the reset on _08101_"
    exit 1
}

# Buffer the write strobe of STATUS and the core reset for the patch
set status_clear_n_patch [eco_net u_register_file.eco_status_clear_n]
set cell [spare spare_34_buf_0]
hook $cell A $status_clear_n
hook $cell Y $status_clear_n_patch
set core_reset_n_patch [eco_net u_register_file.eco_core_reset_n]
set cell [spare spare_35_buf_0]
hook $cell A $core_reset_n
hook $cell Y $core_reset_n_patch

# Decode a read of STATUS once for all channels
set status_read_n [eco_net u_register_file.eco_status_read_n]
set cell [spare spare_34_nand2_1]
hook $cell A $address_2
hook $cell B $request_write_n
hook $cell Y $status_read_n
set status_read [eco_net u_register_file.eco_status_read]
set cell [spare spare_35_inv_0]
hook $cell A $status_read_n
hook $cell Y $status_read

# Cells of each channel: flop, both_set_n, clear_data, set, keep cells, next,
# overrun and read, then the status logic's gate whose A1 and A2 carry
# weights_ready and STATUS[c], and the read multiplexer of read_data[6+c],
# whose pin A1 takes the bit
set channels {
    0 spare_34_flop_0 spare_34_nand2_0 spare_34_nor2_0 spare_34_nor2_1 {spare_6_nor2_0 spare_6_nor2_1} spare_34_oa21_0
      spare_34_inv_0 spare_34_ao21_0 _21666_ _21563_
    1 spare_34_flop_1 spare_35_nand2_0 spare_35_nor2_0 spare_35_nor2_1 {spare_7_nor2_0 spare_7_nor2_1} spare_35_oa21_0
      spare_34_inv_1 spare_35_ao21_0 _21669_ _21575_
    2 spare_6_flop_0 spare_6_nand2_0 spare_5_nor2_0 spare_5_nor2_1 {spare_6_oa21_0} spare_5_oa21_0
      spare_6_inv_0 spare_6_ao21_0 _21672_ _21585_
    3 spare_6_flop_1 spare_7_nand2_0 spare_8_nor2_0 spare_8_nor2_1 {spare_7_oa21_0} spare_9_oa21_0
      spare_6_inv_1 spare_7_ao21_0 _21675_ _21594_
}
foreach {channel flop both_cell clear_cell set_cell keep_cells next_cell overrun_cell read_cell status_gate mux} $channels {
    set prefix u_register_file.eco_overrun_$channel
    set overrun_n [pin_net $flop QN]
    set weights_ready [pin_net $status_gate A1]
    set status [pin_net $status_gate A2]
    set data_n [pin_net "u_ring_node.request_data\[$channel\]\$_DFFE_PP_" QN]
    set clear_data_n [pin_net "u_ring_node.request_data\[[expr {$channel + 6}]\]\$_DFFE_PP_" QN]
    set value [pin_net $mux A1]

    # Check that the status logic's pins carry this channel's bits
    inverse_of $weights_ready "u_weight_estimator.weights_ready\[$channel\]\$_SDFF_PP0_"
    inverse_of $status "u_register_file.status\[$channel\]\$_SDFF_PP0_"

    # Set when the estimator sets weights_ready while STATUS[c] is still set
    set both_set_n [eco_net ${prefix}_both_set_n]
    set cell [spare $both_cell]
    hook $cell A $weights_ready
    hook $cell B $status
    hook $cell Y $both_set_n
    set clear_data [eco_net ${prefix}_clear_data]
    set cell [spare $clear_cell]
    hook $cell A $status_clear_n_patch
    hook $cell B $data_n
    hook $cell Y $clear_data
    set set_net [eco_net ${prefix}_set]
    set cell [spare $set_cell]
    hook $cell A $both_set_n
    hook $cell B $clear_data
    hook $cell Y $set_net

    # Flip the bit for the read and for keep
    set overrun [eco_net ${prefix}]
    set cell [spare $overrun_cell]
    hook $cell A $overrun_n
    hook $cell Y $overrun

    # Keep unless a write of 1 clears it
    set keep [eco_net ${prefix}_keep]
    if {[llength $keep_cells] == 2} {
        lassign $keep_cells hit_cell keep_cell
        set clear_hit [eco_net ${prefix}_clear_hit]
        set cell [spare $hit_cell]
        hook $cell A $status_clear_n_patch
        hook $cell B $clear_data_n
        hook $cell Y $clear_hit
        set cell [spare $keep_cell]
        hook $cell A $overrun_n
        hook $cell B $clear_hit
        hook $cell Y $keep
    } else {
        set cell [spare [lindex $keep_cells 0]]
        hook $cell A1 $status_clear_n_patch
        hook $cell A2 $clear_data_n
        hook $cell B $overrun
        hook $cell Y $keep
    }

    # Next state, cleared by the core reset
    set next [eco_net ${prefix}_next]
    set cell [spare $next_cell]
    hook $cell A1 $keep
    hook $cell A2 $set_net
    hook $cell B $core_reset_n_patch
    hook $cell Y $next
    hook [spare $flop] D $next

    # Join the bit into the STATUS read
    set read [eco_net ${prefix}_read]
    set cell [spare $read_cell]
    hook $cell A1 $status_read
    hook $cell A2 $overrun
    hook $cell B $value
    hook $cell Y $read
    hook [base_inst $mux] A1 $read
}

set eco_nets [lsort -unique $eco_nets]
puts "eco: [llength $eco_nets] nets connected or changed"
