read_db results/2_floorplan.odb
write_abstract_lef -bloat_occupied_layers abstract/trg_sector.lef
