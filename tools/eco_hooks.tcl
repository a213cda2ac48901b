# Layout tool hooks of the C0 ECO

# Open an edit session on a routed layout, before its netlist changes.
proc begin_edits {} {
    follow_edits
}

# Place the cells that changed, route their nets through detailed routing and extract the wires again.
proc finish_edits {rules} {
    follow_edits -detailed -extract_args [list -ext_model_file $rules -exact]
}
