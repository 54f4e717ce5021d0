# Equivalence of the joined and the rewritten netlist

yosys -import

set view $::env(VIEW)
set top $::env(TOP)

# Map the logic cells to their models and hide the names of the models'
# wires, so that only the netlist's own nets are matched. Every other cell
# is a black box, whose outputs become shared inputs and whose inputs become
# outputs that the proof compares.
foreach side {gold gate} {
    log -header "Reading the $side netlist"
    read_json $view/$side.json
    hierarchy -top $top
    tee -q -o /dev/null techmap -autoproc -map flow/equiv_cells.v
    select -assert-none t:TRELLIS_FF t:LUT4 t:CCU2C
    yosys rename -hide w:* a:src=*equiv_cells.v* %i
    flatten
    expose -evert t:* t:$* %d
    async2sync
    dffunmap
    opt_clean
    tee -o $view/$side.stat stat
    yosys rename $top $side
    design -stash $side
}

# Match the nets and ports by name, merge the cells that are alike on both
# sides, and prove each match. The merge halves the points to prove and
# each one it adds must be proved as well. Every flip-flop is matched, so
# each point is proved from the matches one register stage back at most,
# which equiv_simple covers. equiv_induct is left out, because on a point
# that fails it builds the whole image and took over 15 GB.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
tee -o $view/status.txt equiv_status
equiv_status -assert
