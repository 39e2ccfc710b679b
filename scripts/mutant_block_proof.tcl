# ============================================================================
# mutant_block_proof.tcl : one side of the block proof as AIGER
# ============================================================================

set top      $::env(PROOF_TOP)
set files    $::env(PROOF_FILES)
set includes $::env(PROOF_INCLUDES)
set gate     $::env(PROOF_GATE_CELL)
set work     $::env(PROOF_WORK)
set here     [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set include_args {}
foreach folder $includes {
    lappend include_args -I $folder
}
yosys read_slang --top $top -j 1 --ignore-timing --ignore-assertions {*}$include_args \
    $here/mutant_block_macros.v $gate {*}$files
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys opt_clean
yosys memory -nomap
yosys opt_clean
yosys memory_map
yosys opt_clean

# ----------------------------------------------------------------------------
# Macros, scan and clocks
# ----------------------------------------------------------------------------

# Each macro's proof model leaves one box of gated pins, whose outputs
# become inputs shared by both sides and whose inputs become outputs
yosys select -assert-min 1 t:proof_pins_*
yosys select -assert-none c:* {t:$*} %d t:proof_pins_* %d
yosys expose -evert t:proof_pins_*

yosys select -assert-count 1 w:scan_en
yosys delete -input w:scan_en
yosys connect -set scan_en 1'b0

yosys hierarchy -top $top -purge_lib
yosys write_json $work/elaborated.json
exec python3 $here/mutant_block_model.py $work/elaborated.json $work/stepped.json >@ stdout

# ----------------------------------------------------------------------------
# AIGER from a start of zeros
# ----------------------------------------------------------------------------

yosys design -reset
yosys read_json $work/stepped.json
yosys hierarchy -top $top
yosys select -assert-none {t:$dff} %n {t:$*} %i r:CLK_POLARITY %i
yosys check -assert

# Don't-care constants of the RTL become 0, alike on both sides
yosys setundef -zero
yosys setundef -init -zero
yosys techmap
yosys opt_clean
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit -symbols -map $work/side.aim $work/side.aig
