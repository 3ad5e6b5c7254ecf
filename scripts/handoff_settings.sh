# Hand-off settings shared by the view and check scripts

# Sign-off's corners, the names of their views and their Liberty lists
corners=(slow typical fast)
declare -A extraction_corner=([slow]=SS [typical]=TT [fast]=FF)

# Find the kit's files as the flow's settings give them
# The slow and fast corners are the lists that the flow times, each with the
# macros' Liberty. The typical corner is the platform's typical list with the
# same macros.
flow_settings() {
    local settings
    settings=$(MAKEFLAGS= make -s --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk \
        print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
        print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS 2>&1) \
        || fail "make could not print the flow's settings: $settings"
    setting() {
        local value file
        value=$(printf '%s\n' "$settings" | sed -n "s/^$1: //p")
        [ -n "${value// /}" ] || fail "the flow's settings give no $1"
        for file in $value; do
            [ -s "$file" ] || fail "$1 names $file, which is missing"
        done
        echo $value
    }
    declare -gA libraries
    libraries[slow]=$(setting SLOW_LIB_FILES) || exit 1
    libraries[fast]=$(setting FAST_LIB_FILES) || exit 1
    local typical macros tech cells
    typical=$(setting TC_NLDM_LIB_FILES) || exit 1
    macros=$(setting ADDITIONAL_LIBS) || exit 1
    libraries[typical]="$typical $macros"
    tech=$(setting TECH_LEF) || exit 1
    cells=$(setting SC_LEF) || exit 1
    macros=$(setting ADDITIONAL_LEFS) || exit 1
    lefs="$tech $cells $macros"
    local macro corner
    for macro in fakeram_256x64 fakeram7_256x32 fakeram7_128x64; do
        for corner in "${corners[@]}"; do
            [[ " ${libraries[$corner]} " == *"/$macro.lib "* ]] || fail "the $corner corner's list misses $macro.lib"
        done
    done
}

# Run the sessions of one step, at most as many at a time as there are threads
# Each session runs on one thread, and its log goes to the work folder.
session_names=()
declare -A session_pids
session() {
    local name=$1
    shift
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        sleep 2
    done
    "$@" > "$work/$name.log" 2>&1 &
    session_pids[$name]=$!
    session_names+=("$name")
}
finish_sessions() {
    local name failed=0
    for name in "${session_names[@]}"; do
        if wait "${session_pids[$name]}"; then
            grep -E '^handoff_[a-z_]+: ' "$work/$name.log"
        else
            grep -E '^handoff_[a-z_]+: |^\[?(ERROR|Error)' "$work/$name.log" | tail -n 8
            echo "$script_name: $name failed, see $work/$name.log" >&2
            failed=1
        fi
    done
    session_names=()
    return $failed
}
stop_sessions() {
    local name
    for name in "${session_names[@]}"; do
        kill "${session_pids[$name]}" 2> /dev/null
    done
    exit 1
}

# Time the flat block and the timing views under one set of conditions
# The final block is timed as the top's flat timing reads it, from tbu.v and
# the SPEF of each corner. A block before routing has neither, so it is timed
# from its database with parasitics estimated from the placement.
flat_sessions() {
    local purpose=$1 views=$2 final=$3 database=$4 corner
    for corner in "${corners[@]}"; do
        if [ "$final" = 1 ]; then
            session "flat_${purpose}_$corner" env HANDOFF_OUT="$views" HANDOFF_CORNER="$corner" \
                HANDOFF_CONDITIONS="$purpose" HANDOFF_LIBS="${libraries[$corner]}" \
                sta -no_splash -threads 1 -exit scripts/handoff_flat.tcl
        else
            session "flat_${purpose}_$corner" env HANDOFF_OUT="$views" HANDOFF_CORNER="$corner" \
                HANDOFF_CONDITIONS="$purpose" HANDOFF_LIBS="${libraries[$corner]}" HANDOFF_DB="$database" \
                HANDOFF_THREADS=1 openroad -no_init -no_splash -threads 1 -exit scripts/handoff_flat.tcl
        fi
    done
}
view_sessions() {
    local purpose=$1 views=$2 tolerance=$3 corner
    for corner in "${corners[@]}"; do
        session "view_${purpose}_$corner" env HANDOFF_OUT="$views" HANDOFF_CORNER="$corner" \
            HANDOFF_CONDITIONS="$purpose" HANDOFF_LIBS="${libraries[$corner]}" HANDOFF_TOLERANCE_PS="$tolerance" \
            sta -no_splash -threads 1 -exit scripts/handoff_model.tcl
    done
}
