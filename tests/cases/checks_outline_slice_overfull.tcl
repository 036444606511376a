# 8,000 more buffers in the slice (about 930 um2), as an oversized hold repair would add
set buffer [[$slice_block getDataBase] findMaster BUFx4f_ASAP7_75t_R]
for {set k 0} {$k < 8000} {incr k} {
  odb::dbInst_create $slice_block $buffer extra_buffer_$k
}
