# Reports of the signed-off database: area, cell mix and a layout picture

set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
read_db $pnr_dir/[expr {[info exists ::env(DB_NAME)] ? $::env(DB_NAME) : "final"}].odb
set report_dir $pnr_dir/reports
file mkdir $report_dir

set picture $report_dir/layout.png
gui::show "source flow/save_layout_picture.tcl" false
