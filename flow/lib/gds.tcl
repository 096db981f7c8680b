source $::env(FLOW_BLOCK_DIR)/setup.tcl
source $::env(FLOW_BLOCK_DIR)/settings.tcl

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# SEVEN-LAYER TECHNOLOGY
# The kit's KLayout technology with the derived LEFs, named by absolute path
# because KLayout counts relative ones from the DEF's folder, and without the
# layers that the stack derivation removed.
if {![regexp -line {^removed (.*)$} [read_file $stack_dir/stack.txt] -> removed_list]} {
    error "$stack_dir/stack.txt lists no removed layers"
}
set removed [regexp -all -inline {LAYER ([^,[:space:]]+)} $removed_list]
set removed [dict values $removed]
if {![llength $removed]} {
    error "$stack_dir/stack.txt lists no removed layers"
}

set technology [read_file $platform_dir/KLayout/asap7.lyt]
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set lef_lines [join [lmap lef $lefs {format {   <lef-files>%s</lef-files>} [file normalize $lef]}] \n]
set technology [regsub -line {^\s*<lef-files>.*</lef-files>\s*$} $technology $lef_lines]
set technology [regsub -line {^\s*<base-path>.*</base-path>\s*$} $technology " <base-path>[file normalize $stack_dir]</base-path>"]
set technology [regsub -line {^\s*<layer-properties_file>.*</layer-properties_file>\s*$} $technology \
    " <layer-properties_file>[file normalize $platform_dir/KLayout/asap7.lyp]</layer-properties_file>"]

if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $technology -> map_text]} {
    error "asap7.lyt has no LEF/DEF layer map"
}
set kept {}
set dropped {}
foreach entry [regexp -all -inline {'[^']*'} $map_text] {
    regexp {'([^.: ]+)} $entry -> layer
    if {$layer in $removed} {
        lappend dropped $entry
    } else {
        lappend kept $entry
    }
}
set technology [string map [list "layer_map($map_text)" "layer_map([join $kept {;}])"] $technology]
if {[regexp {<lef-files>[^<]*asap7_tech_1x} $technology]} {
    error "the derived technology still names the kit's technology LEF"
}
set technology_file $stack_dir/klayout.lyt
write_file $technology_file $technology
puts "gds: [llength $dropped] layer map entries dropped: [join $dropped {, }]"

# STREAM
# Cells come from the kit's layouts; the SRAM models have none and stay empty.
set cell_gds [lmap vt $vt_tags {format {'%s'} $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
write_file $build_dir/gds_stream.py [string map [list @TECH@ $technology_file \
    @DEF@ [file normalize $build_dir/final.def] @GDS@ [file normalize $build_dir/final.gds.part] \
    @TOP@ $design_name @CELLS@ [join $cell_gds {, }] @EMPTY@ $finish(gds_allow_empty)] {
import re
import sys
import pya

technology = pya.Technology()
technology.load('@TECH@')
layout = pya.Layout()
layout.read('@DEF@', technology.load_layout_options)
top_index = layout.cell('@TOP@').cell_index()

# The DEF reader makes an empty cell for every LEF macro; the via cells it
# builds itself are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith('VIA_'):
        cell.clear()
for path in [@CELLS@]:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell('@TOP@').copy_tree(layout.cell('@TOP@'))

errors = 0
allowed = re.compile('@EMPTY@')
for cell in streamed.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f'gds: cell {cell.name} has no layout')
        errors += 1
    if cell.name != '@TOP@' and cell.parent_cells() == 0:
        print(f'gds: orphan cell {cell.name}')
        errors += 1
if errors:
    sys.exit(1)
options = pya.SaveLayoutOptions()
options.format = 'GDS2'
streamed.write('@GDS@', options)
print(f'gds: {streamed.cells()} cells written')
}]
exec klayout -zz -r $build_dir/gds_stream.py >@ stdout 2>@ stderr
file rename -force $build_dir/final.gds.part $build_dir/final.gds
puts "gds: $build_dir/final.gds"
