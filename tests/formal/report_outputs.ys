# Report unit against its mutant, except the tag
read_verilog fpv_report_design.v
read_verilog fpv_report_mutant.v
chparam -set TAPS @TAPS@ fpv_report_design fpv_report_mutant
proc
opt_clean
async2sync
equiv_make fpv_report_design fpv_report_mutant equiv
hierarchy -top equiv

# Take sent_tag and round_tag out of the comparison, which the partition proof covers
select -assert-count 4 t:$equiv w:sent_tag_gold w:round_tag_gold %u %co1 %i
equiv_remove -gold t:$equiv w:sent_tag_gold w:round_tag_gold %u %co1 %i

# Prove every other signal by induction from equal states
equiv_simple -seq 2
equiv_induct -seq 4
equiv_status -assert
