# Module against its mutant, except the mutated register
read_verilog @MODULE@.v
read_verilog @MODULE@_mutant.v
proc
memory -nomap
memory_map
opt_clean
async2sync
equiv_make @MODULE@ @MODULE@_mutant equiv
hierarchy -top equiv

# Take the mutated register out of the comparison, which the model checker covers
select -assert-min 1 t:$equiv w:@SIGNAL@_gold %co1 %i
equiv_remove -gold t:$equiv w:@SIGNAL@_gold %co1 %i

# Prove every other signal by induction from equal states
equiv_simple -seq 2
equiv_induct -seq 4
equiv_status -assert
