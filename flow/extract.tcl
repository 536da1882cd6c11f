# ----------------------------------------------------------------------------
# extract.tcl    Extraction of a routed stage into a SPEF, in a session of its own
# ----------------------------------------------------------------------------

# Run by eco.tcl as a child process: EXTRACT_STAGE names the saved stage and
# EXTRACT_SPEF the file to write. Extraction rewrites the wires of the
# database that it reads and drops the router's patches, so a session that
# routes again, or saves the database, must not extract in place.

source [file dirname [info script]]/setup.tcl
load_stage $::env(EXTRACT_STAGE)
extract_to_spef $::env(EXTRACT_SPEF)
