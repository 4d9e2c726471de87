# MACRO QUERY
# Each way holds one 256x128 (key bits 127:0) and one 256x64 (the rest of the entry); the way number
# is taken from the instance path that the RTL gives the macro.
set way_pattern {g_way\\?\[(\d+)\\?\]}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set key_rams [dict create]
set info_rams [dict create]
set status_ram ""
set quota_file ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch $master {
        fakeram_256x128 -
        fakeram_256x64 {
            if {![regexp $way_pattern $name -> way]} { error "macro $name has no way number in its path" }
            if {$master eq "fakeram_256x128"} { dict set key_rams $way $inst } else { dict set info_rams $way $inst }
        }
        fakeram7_256x32 { set status_ram $inst }
        fakeregfile_128x64 { set quota_file $inst }
    }
}
set ways [dict size $key_rams]
if {$ways < 2 || [dict size $info_rams] != $ways || $status_ram eq "" || $quota_file eq ""} {
    error "expected one 256x128 and one 256x64 per way, one 256x32 and one 128x64; found $ways ways"
}

# SIZES
# Macro origins sit on 0.048 um in y, so the M4 pins lie on M4 tracks, and on the 0.054 um site grid
# in x. Columns stand flush with the north core edge.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set ram_width 16.72
set small_width 8.36
set key_height 84.0
set info_height 42.0
set status_height 42.0
set quota_height 33.6
set column_gap 2.0       ;# between the 256x64 and the 256x128 of one way
set clock_gap 1.0        ;# between the CLOCK macro and the quota file, for pin access at their corners
set pin_channel 12.0     ;# between the facing pin edges of a pair
set back_gap 4.0         ;# between the backs of neighbouring pairs
set clock_channel 12.0   ;# in front of the CLOCK column's pins
set halo 1.08            ;# one row around every macro

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# COLUMNS
# Ways pair up across a pin channel: the even way is mirrored so that its pins face east, the odd way
# faces west. The CLOCK column (256x32 at the south, quota file above) stands between the middle two
# pairs with its pins facing a channel of its own, which opens into the select logic below.
set pairs [expr {($ways + 1) / 2}]
set clock_after [expr {$pairs / 2 - 1}]
set field_width [expr {$pairs * (2 * $ram_width + $pin_channel) + ($pairs - 1) * $back_gap + $clock_channel + $small_width}]
set field_left [snap_down [expr {($core_left + $core_right - $field_width) / 2.0}] 0.054]
set key_y [snap_down [expr {$core_top - $key_height}] 0.048]
set info_y [snap_down [expr {$key_y - $column_gap - $info_height}] 0.048]
set quota_y [snap_down [expr {$core_top - $quota_height}] 0.048]
set status_y [snap_down [expr {$quota_y - $clock_gap - $status_height}] 0.048]
if {$field_left < $core_left || $info_y < [$core yMin] / double($dbu)} {
    error "the macro field ($field_width um wide, 128 um tall) does not fit the core"
}

set placements {}
set x $field_left
for {set pair 0} {$pair < $pairs} {incr pair} {
    foreach way [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] orient {MY R0} {
        if {$way >= $ways} continue
        lappend placements [list [dict get $key_rams $way] $x $key_y $orient]
        lappend placements [list [dict get $info_rams $way] $x $info_y $orient]
        set x [snap_up [expr {$x + $ram_width + ($orient eq "MY" ? $pin_channel : 0.0)}] 0.054]
    }
    if {$pair == $clock_after} {
        set x [snap_up [expr {$x + $clock_channel}] 0.054]
        # The quota file's west pins lie beside its M4 supply bars. With an M5 track over them the router
        # reaches them by a via whose M4 end touches the bars, so the column moves east by whole sites
        # until its west edge lies midway between M5 tracks (0.012 um plus 0.048 um steps).
        while {abs(fmod($x + 1e-6, 0.048) - 0.024) > 0.001} {
            set x [expr {$x + 0.054}]
        }
        lappend placements [list $quota_file $x $quota_y R0]
        lappend placements [list $status_ram $x $status_y R0]
        set x [expr {$x + $small_width}]
    }
    if {$pair < $pairs - 1} {
        set x [snap_up [expr {$x + $back_gap}] 0.054]
    }
}

set field_right $x
if {$field_right > $core_right} { error "the macro field ends at $field_right um, past the core edge at $core_right um" }

foreach placement $placements {
    lassign $placement inst x y orient
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macro %-45s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# KEEP-OUTS
# Every macro gets a halo of one row for the placer. The rows themselves stop further out (see
# MACRO_ROWS_HALO_X in the configuration).
set halo_dbu [expr {round($halo * $dbu)}]
foreach placement $placements {
    odb::dbBox_create [lindex $placement 0] -$halo_dbu -$halo_dbu $halo_dbu $halo_dbu
}
