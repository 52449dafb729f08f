# ------------------------------------------------------------------------------
# eco1_outputs.tcl
# Extraction and GDS of the fixed layout
# ------------------------------------------------------------------------------

set build_dir $::env(FLOW_BUILD)
set eco_dir   [file normalize [file dirname [info script]]]
source [file join $eco_dir .. flow settings.tcl]

# The extractor drops the router's patches in memory, so it runs in a
# session of its own and the GDS is written from the database on disk
set ::env(SCRIPT_ARGS) [list $build_dir/final.odb $build_dir/final.spef]
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) [file join $eco_dir .. flow extract.tcl] >@ stdout 2>@ stderr
unset ::env(SCRIPT_ARGS)

# GDS as the finishing stage of release 1.1 writes it
read_db $build_dir/final.odb
set block [ord::get_db_block]
set clock_flavour SL
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour [concat $vt_flavours $clock_flavour] {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $build_dir/final.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build_dir
set gds_files [lmap flavour [concat $vt_flavours $clock_flavour] {string cat $platform_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=$build_dir/final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
