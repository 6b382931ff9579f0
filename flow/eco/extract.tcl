# Parasitics of a written database at one corner, in a session of its own: extraction drops the
# router's min-area patches from the wires of the session that runs it.
read_db $::env(ECO_EXTRACT_DB)

# CUT RESISTANCE
# The technology LEF gives the cuts none. These are the platform's set_layer_rc figures, in ohms.
set tech [ord::get_db_tech]
dict for {layer ohms} {mcon 9.249 via 4.5 via2 3.369 via3 0.377 via4 0.0058} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(ECO_EXTRACT_RULES).calibre
write_spef $::env(ECO_EXTRACT_SPEF)
