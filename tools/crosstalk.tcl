# Crosstalk commands of the place and route tool

# Extract with couplings by net pair
# The pairs are summed over all layers, so the SPEF carries each neighbour's whole coupling.
proc extract_coupled {rules} {
    extract_parasitics -ext_model_file $rules -pairs
}

# Turn the window model on or off
# The tool's crosstalk timing only runs under its sign-off aim, which also brings a factor on late data, stacked
# inputs and port delays that grow with the period. Those are set to neutral, so that the session with the model
# off times as the plain timer does, and the difference between the two sessions is the crosstalk alone. With the
# model on, late edges count the neighbours whose timing windows meet them, and early edges count every neighbour.
proc crosstalk_window {state} {
    set coupling [expr {$state eq "on" ? 2 : 1}]
    set_signoff_aim -coupling $coupling -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1
}

# Turn the window model off entirely
proc crosstalk_window_end {} {
    set_signoff_aim -off
}
