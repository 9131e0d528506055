# Core stretched to 2.4 : 1

read_db $::env(INPUT)
set block [ord::get_db_block]

# Rebuild the rows 10% longer and 10% fewer, which keeps the core area
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
    list $row [lindex [$row getOrigin] 1]
}]]
set first [lindex $rows 0 0]
set site [$first getSite]
lassign [$first getOrigin] x y
set sites [expr {int(round([$first getSiteCount] * 1.1))}]
set count [expr {int(round([llength $rows] / 1.1))}]
set height [$site getHeight]
set orients [lmap entry [lrange $rows 0 1] {[lindex $entry 0] getOrient}]
foreach entry $rows {
    odb::dbRow_destroy [lindex $entry 0]
}
for {set index 0} {$index < $count} {incr index} {
    odb::dbRow_create $block ROW_$index $site $x [expr {$y + $index * $height}] \
        [lindex $orients [expr {$index % 2}]] HORIZONTAL $sites [$site getWidth]
}
set core [$block computeCoreArea]
$block setCoreArea $core
puts "case: $count rows of $sites sites, core [$core dx] x [$core dy]"
write_db $::env(OUTPUT)
