read_db $::env(SCAN_EN_DELAY_LAYOUT)
foreach liberty $::env(SCAN_EN_DELAY_LIBS) {
    read_liberty $liberty
}
set block [ord::get_db_block]

proc fault_connect {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

proc fault_find {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}

# the net that the scan_en pad drives
set pad_net NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ni [list NULL [[$block findBTerm scan_en] getNet]]} {
            set pad_net [$other getNet]
        }
    }
}
set fault $::env(SCAN_EN_DELAY_FAULT)
puts "fault $fault on [$pad_net getName]"

switch $fault {
    load {
        fault_connect [[fault_find spare_4_4_buf_0] findITerm A] $pad_net
    }
    falling {
        set miso [fault_find {*miso_reg$_DFF*}]
        set other [fault_find {*hist_bank3.rdata*21*$_DFF_P_}]
        fault_connect [$other findITerm CLK] [[$miso findITerm CLK] getNet]
    }
    root {
        foreach iterm [$pad_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "A"} {
                fault_connect $iterm NULL
            }
        }
    }
    groups {
        set ::scan_en_delay_groups 62
    }
    none {
    }
    default {
        error "unknown fault $fault"
    }
}

source $::env(SCAN_EN_DELAY_SCRIPT)
