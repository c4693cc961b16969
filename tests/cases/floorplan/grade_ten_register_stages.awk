# Bad input for scripts/check_floorplan.tcl. Deliberate fault: adds ten
# 128-bit register stages of unplaced scan flops (SDFHx1, 46.7 um2 a stage)
# to a copy of the 1 GHz grade's slice floorplan DEF, which takes its
# starting utilization past the grade's ceiling.
# Usage: awk -f grade_ten_register_stages.awk build/cpe_slice_1g/2_floorplan.def > ten_stages.def
BEGIN {
    stages = 10
}

/^COMPONENTS [0-9]+ ;/ {
    $2 = $2 + 128 * stages
    counted = 1
}

/^END COMPONENTS/ {
    for (stage = 0; stage < stages; stage++) {
        for (bit = 0; bit < 128; bit++) {
            printf "    - case_stage%d_q_reg_%d SDFHx1_ASAP7_75t_L ;\n", stage, bit
        }
    }
    added = 1
}

{ print }

# A DEF without a components section would pass through unchanged.
END {
    if (!counted || !added) {
        print "no COMPONENTS section to extend" > "/dev/stderr"
        exit 2
    }
}
