source flow/settings.tcl
set_thread_count $threads

read_db $build/route.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$top.lef
