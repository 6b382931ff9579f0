# Writes the database as NAME.odb, extracts it at the slow and fast corners in sessions of their
# own, and annotates this session's timer with the result.
proc ::extract_corners {name} {
    set database $::env(ECO_WORK)/$name.odb
    write_db $database
    foreach {corner rules} {slow max fast min} {
        set spef $::env(ECO_WORK)/${name}_$corner.spef
        set log $::env(ECO_WORK)/${name}_$corner.log
        if {[catch {exec env ECO_EXTRACT_DB=$database ECO_EXTRACT_SPEF=$spef ECO_EXTRACT_RULES=$rules \
            $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 \
            $::env(ECO_FLOW)/extract.tcl >& $log}] || ![file exists $spef]} {
            utl::error FLW 969 "Extraction of $database at $corner failed, see $log."
        }
        read_spef -corner $corner $spef
    }
}
