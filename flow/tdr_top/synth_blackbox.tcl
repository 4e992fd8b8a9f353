# The slice instances are hardened blocks, so they drop the parameter that slang gives them.
setparam -unset CAND_DEPTH t:tdr_slice
