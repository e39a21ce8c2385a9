# ------------------------------------------------------------------
# port_release.tcl  Release the ECO's port net after repair
# ------------------------------------------------------------------

# The last repair of the base has run. The ECO reconnects this net to its new pin,
# which a dont_touch net refuses.
unset_dont_touch [get_nets m_wt_tready]
