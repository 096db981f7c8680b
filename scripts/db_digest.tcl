# Usage: env CHECK_DB=stage.odb DIGEST_DIR=folder openroad -no_init -no_splash -exit scripts/db_digest.tcl
foreach name {CHECK_DB DIGEST_DIR} {
    if {![info exists ::env($name)]} {
        puts "DIGEST FAIL $name is not set"
        exit 1
    }
}
set db_path $::env(CHECK_DB)
if {![file exists $db_path]} {
    puts "DIGEST FAIL no $db_path"
    exit 1
}
read_db $db_path
set block [ord::get_db_block]
set stage [file rootname [file tail $db_path]]
file mkdir $::env(DIGEST_DIR)
set def_file $::env(DIGEST_DIR)/$stage.def
set guide_file $::env(DIGEST_DIR)/$stage.guides

# CONTENT
# Two .odb files of one design differ byte for byte from run to run, so the
# digest is taken of the DEF, which holds cells, places, orientations, nets
# and wires, and of the global-route guides, which the DEF leaves out.
write_def $def_file
set channel [open $guide_file w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $channel "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $channel

set def_digest [lindex [exec md5sum $def_file] 0]
set guide_digest [lindex [exec md5sum $guide_file] 0]
puts "DIGEST $stage cells [llength [$block getInsts]] nets [llength [$block getNets]] def $def_digest guides $guide_digest"
file delete $def_file $guide_file
