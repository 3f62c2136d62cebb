# the repair after global routing aims under the slew and capacitance limits, because extraction read
# two nets of an earlier run up to 7% over the 320 ps limit that the global-route estimate had left under it
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 10
