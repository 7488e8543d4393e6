# Supply and instance powers of the solve, as sign-off writes them into its script
set ::so::volts "1.2"
set ::so::watts [list "load" "0.00144"]
