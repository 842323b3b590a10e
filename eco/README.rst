===
ECO
===

Release 1.1 is implemented on the updated kit from synthesis on (``make kit`` writes the copies
of the extraction rules and technology LEF under ``build/kit/``), so it needs no kit-update ECO.
That ECO belongs to release 1.0. Its stage, check and sign-off configuration (``flow/eco.tcl``,
``flow/eco.mk``, ``scripts/eco_check.tcl``, ``signoff/tlde_eco.toml``) stay at release 1.0's commit
eba9c33, from which ``make signoff`` still rebuilds it with the frozen design.

A later change to the signed-off layout goes in this folder, with any RTL or test change as a
patch that make applies to a copy.
