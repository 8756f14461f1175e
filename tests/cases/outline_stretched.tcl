read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Die 20% wider than the outline allows.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + int([$die dx] * 1.2)}] [$die yMax]]

# 3,000 unplaced buffers, about 3.5 points of extra utilization.
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
for {set index 0} {$index < 3000} {incr index} {
  odb::dbInst_create $block $buffer "extra_buffer_$index"
}

write_db $::env(DAMAGED_DB)
