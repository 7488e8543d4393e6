# Fill seen by extraction

source flow/settings.tcl
set work [expr {[info exists ::env(FILL_TIMING_WORK)] ? $::env(FILL_TIMING_WORK) : "$build/fill_timing"}]/extraction_test
file mkdir $work
file delete $work/result.txt
set fault [expr {[info exists ::env(FILL_TEST_FAULT)] ? $::env(FILL_TEST_FAULT) : ""}]
puts "fill extraction: two buffers and a 47 um Metal3 net n1 in $work"

# Write the small layout
# Net n2 runs beside n1 on Metal3, 0.6 um from it. Both nets climb to Metal3 on Metal2.
set def [open $work/small.def w]
puts $def {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 4 ;
- b1 sg13g2_buf_1 + PLACED ( 2400 0 ) N ;
- b2 sg13g2_buf_1 + PLACED ( 50400 0 ) N ;
- b3 sg13g2_buf_1 + PLACED ( 7200 0 ) N ;
- b4 sg13g2_buf_1 + PLACED ( 45600 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER ;
- VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
- n1 ( b1 X ) ( b2 A ) + USE SIGNAL
  + ROUTED Metal2 ( 3900 2500 ) ( * 10000 )
  NEW Metal3 ( 3900 10000 ) ( 50880 * )
  NEW Metal2 ( 50880 10000 ) ( * 2100 )
  NEW Metal1 ( 3900 2500 ) Via1_XY
  NEW Metal2 ( 3900 10000 ) Via2_YX
  NEW Metal2 ( 50880 10000 ) Via2_YX
  NEW Metal1 ( 50880 2100 ) Via1_XY ;
- n2 ( b3 X ) ( b4 A ) + USE SIGNAL
  + ROUTED Metal2 ( 8700 2500 ) ( * 10800 )
  NEW Metal3 ( 8700 10800 ) ( 46080 * )
  NEW Metal2 ( 46080 10800 ) ( * 2100 )
  NEW Metal1 ( 8700 2500 ) Via1_XY
  NEW Metal2 ( 8700 10800 ) Via2_YX
  NEW Metal2 ( 46080 10800 ) Via2_YX
  NEW Metal1 ( 46080 2100 ) Via1_XY ;
END NETS
END DESIGN}
close $def

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
read_def $work/small.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set vss [$block findNet VSS]

# Extract and read n1's total capacitance in fF
proc n1_capacitance {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    set spef $::work/$name.spef
    write_spef $spef
    set file [open $spef r]
    set text [read $file]
    close $file
    if {![regexp -line {^\*(\d+) n1$} $text -> index]
        || ![regexp -line "^\\*D_NET \\*$index (\\S+)" $text -> capacitance]} {
        error "fill extraction: no total for n1 in $spef"
    }
    return [expr {$capacitance * 1000.0}]
}

# Measure n1 beside the signal net
set beside_signal [n1_capacitance beside_signal]

# Replace n2 by its Metal3 segment on the ground net
# The fault moves the segment 5 um away, which the comparison below must catch.
odb::dbNet_destroy [$block findNet n2]
set offset [expr {$fault eq "far" ? 5000 : 0}]
set segment [odb::dbSWire_create $vss ROUTED]
odb::dbSBox_create $segment [$tech findLayer Metal3] 8600 [expr {10700 + $offset}] 46180 [expr {10900 + $offset}] FILLWIRE
set beside_ground [n1_capacitance beside_ground]
odb::dbSWire_destroy $segment
set bare [n1_capacitance bare]

# Measure n1 with squares as odb fill and as ground wires
# Each case gives the surroundings on VSS and the squares, as {layer x1 y1 x2 y2} lists.
proc measure_squares {name surroundings squares} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set vss [$block findNet VSS]
    set context [odb::dbSWire_create $vss ROUTED]
    foreach shape $surroundings {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $context [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
    }
    set alone [n1_capacitance ${name}_alone]
    foreach shape $squares {
        lassign $shape layer x1 y1 x2 y2
        odb::dbFill_create $block 0 0 [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    set odb_fill [n1_capacitance ${name}_odb]
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }
    set fill_wire [odb::dbSWire_create $vss ROUTED]
    foreach shape $squares {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $fill_wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 FILLWIRE
    }
    set ground_fill [n1_capacitance ${name}_ground]
    odb::dbSWire_destroy $fill_wire
    odb::dbSWire_destroy $context
    return [list $alone $odb_fill $ground_fill]
}

# Lay 2 um squares along n1
# They stand 0.6 um off n1 on Metal3 and right over it on Metal4.
set beside {}
set below {}
set over {}
for {set x 6000} {$x < 48000} {incr x 2600} {
    lappend beside [list Metal3 $x 10700 [expr {$x + 2000}] 12700]
    lappend below [list Metal3 $x 7300 [expr {$x + 2000}] 9300]
    lappend over [list Metal4 $x 9000 [expr {$x + 2000}] 11000]
}

# Measure three cases
# Squares with nothing beyond them, Metal3 squares between n1 and a ground wire 3.3 um off, and Metal4
# squares between n1 and a ground plate on Metal5.
set cases [list \
    "beside and over n1, nothing beyond" [measure_squares open {} [concat $beside $below $over]] \
    "beside n1, a VSS Metal3 wire beyond" [measure_squares lateral {{Metal3 3000 13300 52000 13500}} $beside] \
    "over n1, a VSS Metal5 plate beyond" [measure_squares vertical {{Metal5 3000 5000 52000 15000}} $over]]

# Report
set lines [list \
    [format "n1 beside the signal net n2       %6.3f fF" $beside_signal] \
    [format "n1 beside the same Metal3 on VSS  %6.3f fF" $beside_ground] \
    [format "n1 alone                          %6.3f fF" $bare] \
    [format "%-36s  %8s %8s %8s" "squares" "none" "odb fill" "on VSS"]]
foreach {name figures} $cases {
    lassign $figures alone odb_fill ground_fill
    set seen [expr {$odb_fill > 1.01 * $alone ? "seen" : "ignored"}]
    lappend lines [format "%-36s  %8.3f %8.3f %8.3f fF, odb fill %s" $name $alone $odb_fill $ground_fill $seen]
}
foreach line $lines {
    puts "fill extraction: $line"
}

# Judge the ground model
# A wire of the ground net must load n1 as a signal wire does, and squares on the ground net must load n1
# in every case, and at least as much as the same squares as odb fill.
set failures {}
set agreement [expr {abs($beside_ground - $beside_signal) / $beside_signal}]
if {$agreement > 0.02} {
    lappend failures [format "n1 beside VSS differs from n1 beside a signal net by %.1f%%" [expr {100 * $agreement}]]
}
foreach {name figures} $cases {
    lassign $figures alone odb_fill ground_fill
    if {$ground_fill < 1.1 * $alone} {
        lappend failures [format "squares on VSS %s add only %.1f%% to n1" $name [expr {100 * ($ground_fill / $alone - 1)}]]
    }
    if {$ground_fill < $odb_fill} {
        lappend failures "squares on VSS $name load n1 less than odb fill"
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "fill extraction: FAIL, $failure"
    }
    exit 1
}
puts [format "fill extraction: PASS, VSS wires load n1 as a signal net does (%.1f%% apart), and squares on VSS load it most" \
    [expr {100 * $agreement}]]

# Keep the figures for the fill timing table
set file [open $work/result.txt w]
puts $file [join $lines "\n"]
close $file
