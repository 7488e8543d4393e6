# Faulty copies of the placed or routed design

source flow/load.tcl

set fault $::env(FAULT)
set odb [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "$build/5_dplace.odb"}]
set out $::env(FAULT_OUT)
load_stage $odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find a register by its RTL name
# A tie cell that layout sets beside a register's pin takes the register's name with a number after it, so only
# sequential cells count.
proc find_register {name} {
    foreach inst [$::block getInsts] {
        regsub {\$_.*$} [string map {\\ ""} [$inst getName]] {} plain
        if {$plain eq $name && [[$inst getMaster] isSequential]} {
            return $inst
        }
    }
    error "no register $name"
}

switch $fault {
    fanout {
        # Load one register output with 24 more gates, over the limit whatever its own loads
        set source [find_register {gen_clip[0].u_clip.u_gain.residue_q[15]}]
        set net [[$source findITerm Q] getNet]
        for {set k 0} {$k < 24} {incr k} {
            set load [odb::dbInst_create $block [$db findMaster sg13g2_nand2_1] "extra_load_$k"]
            [$load findITerm A] connect $net
        }
        puts "bad layout: 24 gates added on [$net getName]"
    }
    fanout_split {
        # Give the clip level register exactly 24 loads on Q and its chain link from Q_N
        # Each output alone stays within the limit of 24, so only a count over the register's outputs fails it.
        set source [find_register {u_ring.gen_level[0].one_level_q[0]}]
        set name [$source getName]

        # Swap in the scan flop with both outputs on the same nets
        if {[$source findITerm Q_N] eq "NULL"} {
            set twin [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_1] "${name}_twin"]
            foreach iterm [$source getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
                }
            }
            odb::dbInst_destroy $source
            $twin rename $name
            set source $twin
        }

        # Move Q onto 24 new gates
        set q [$source findITerm Q]
        $q disconnect
        set net [odb::dbNet_create $block extra_split_q]
        $q connect $net
        for {set k 0} {$k < 24} {incr k} {
            set load [odb::dbInst_create $block [$db findMaster sg13g2_nand2_1] "extra_split_load_$k"]
            [$load findITerm A] connect $net
        }

        # Link Q_N through an inverter to the next scan flop
        set q_n [$source findITerm Q_N]
        if {[$q_n getNet] ne "NULL"} {
            $q_n disconnect
        }
        set inverted [odb::dbNet_create $block extra_split_q_n]
        $q_n connect $inverted
        set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] extra_split_inv]
        [$inverter findITerm A] connect $inverted
        set link [odb::dbNet_create $block extra_split_link]
        [$inverter findITerm Y] connect $link
        foreach inst [$block getInsts] {
            if {$inst ne $source && [$inst findITerm SCD] ne "NULL"} {
                set next $inst
                break
            }
        }
        set scan_data [$next findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $link
        puts "bad layout: $name/Q drives 24 new gates, Q_N drives [$next getName]/SCD through an inverter"
    }
    latency {
        # Pad the frame-start flag with more registers behind the interpolator, eleven unless FAULT_REGISTERS says
        set registers [expr {[info exists ::env(FAULT_REGISTERS)] ? $::env(FAULT_REGISTERS) : 11}]
        set source [find_register {u_interp.y_sof_q}]
        set out_iterm [$source findITerm Q]
        set net [$out_iterm getNet]
        $out_iterm disconnect
        set previous [odb::dbNet_create $block "extra_sof_0"]
        $out_iterm connect $previous
        for {set k 1} {$k <= $registers} {incr k} {
            set pad [odb::dbInst_create $block [$source getMaster] "extra_sof_q_$k"]
            [$pad findITerm CLK] connect [[$source findITerm CLK] getNet]
            [$pad findITerm D] connect $previous
            set previous [expr {$k == $registers ? $net : [odb::dbNet_create $block "extra_sof_$k"]}]
            [$pad findITerm Q] connect $previous
        }
        puts "bad layout: $registers registers added after [$source getName]"
    }
    stage {
        # Leave the last butterfly stage with no logic, as a padded pipeline would
        set count 0
        foreach inst [$block getInsts] {
            if {[string match {u_ifft.u_stage7.*_q*} [string map {\\ ""} [$inst getName]]] &&
                [[$inst getMaster] isSequential]} {
                set d [$inst findITerm D]
                $d disconnect
                $d connect [[$inst findITerm Q] getNet]
                incr count
            }
        }
        puts "bad layout: D of $count registers of the last butterfly tied to their own Q"
    }
    diode {
        # Take the diode off the first data input
        set diode [$block findInst input_diode_mac_data_0]
        [[$diode findITerm A] getNet] setDoNotTouch 0
        odb::dbInst_destroy $diode
        puts "bad layout: diode of mac_data\[0\] removed"
    }
    spare {
        # Open one input of the first spare NAND gate
        foreach inst [$block getInsts] {
            if {[string match "${spare_prefix}_*_nand2_1_0" [$inst getName]]} {
                $inst setDoNotTouch 0
                [$inst findITerm B] disconnect
                puts "bad layout: [$inst getName]/B opened"
                break
            }
        }
    }
    used {
        # Use the first spare inverter as a constant low, as an ECO would
        # Its input moves to the least loaded tie high outside the spares, and its output takes over the D pin
        # of the first output register.
        foreach inst [$block getInsts] {
            if {[string match "${spare_prefix}_*_inv_2_0" [$inst getName]]} {
                set spare $inst
                break
            }
        }
        set ties {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && ![string match "${spare_prefix}_*" [$inst getName]]} {
                lappend ties [list [[[$inst findITerm L_HI] getNet] getITermCount] [$inst getName] $inst]
            }
        }
        set tie [lindex [lsort -index 0 -integer [lsort -index 1 $ties]] 0 2]
        set register [find_register {u_out.dfe_i[0]}]
        $spare setDoNotTouch 0
        set input [$spare findITerm A]
        [$input getNet] setDoNotTouch 0
        $input disconnect
        $input connect [[$tie findITerm L_HI] getNet]
        set zero [odb::dbNet_create $block "spare_zero_0"]
        [$spare findITerm Y] connect $zero
        set data [$register findITerm D]
        $data disconnect
        $data connect $zero
        puts "bad layout: [$spare getName]/A moved to [$tie getName], its Y drives [$register getName]/D"
    }
    clock {
        # Cut the tx_clk port from its tree, leaving the tree and its net in place
        set port [$block findBTerm tx_clk]
        set tree [$port getNet]
        $tree setDoNotTouch 0
        $port disconnect
        $port connect [odb::dbNet_create $block "tx_clk_cut"]
        puts "bad layout: tx_clk cut from [$tree getName]"
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $out
puts "bad layout: wrote $out"
