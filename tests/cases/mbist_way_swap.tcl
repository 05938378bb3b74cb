# Partition whose way 0 and way 1 SRAMs carry each other's names, so the pass bit of a named macro is
# another macro's
read_db $::env(CASE_ODB)

set block [ord::get_db_block]
set way0 [$block findInst u_way0/g_way.u_macro]
set way1 [$block findInst u_way1/g_way.u_macro]
$way0 rename u_way_swap/g_way.u_macro
$way1 rename u_way0/g_way.u_macro
$way0 rename u_way1/g_way.u_macro
puts "[$way0 getName] and [$way1 getName] renamed"

write_db $::env(CASE_OUTPUT)
