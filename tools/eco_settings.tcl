# ECO settings of the place-and-route tool's own

# Its timing repair also moves cells, off sagging supply rails and along late paths. On a
# frozen placement only the new cells may move, and the legalizer places those.
proc eco_repair_options {} {
    return {-skip_cell_moves}
}
