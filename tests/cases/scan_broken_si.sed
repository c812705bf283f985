# ---------------------------------------------------------------------
# scan_broken_si.sed
# Bank netlist with one scan input tied low
# ---------------------------------------------------------------------

# The SI pin of the flop that holds init_done is tied to 0, which cuts its
# chain. Lines are joined up to the end of the instance first, because the
# pin may sit on a later line than the instance name.
/ \\init_done\$_/ {
    :join
    /;/! {
        N
        b join
    }
    s/\.SI([^()]*)/.SI(1'b0)/
}
