# Hold repair with the router's own option that leaves paths which already
# meet the margin as they are, instead of padding them further
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
