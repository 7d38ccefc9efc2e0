# The top keeps its layout through the ECO. Its DEF is read against the ECO
# partition's abstract and written again, which fails on any pin that the
# abstract no longer has, and gives the top's sign-off after the ECO a file
# of its own for the frozen check to compare with the signed-off one.
set platform $::env(PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(TOP_DEF)
write_def $::env(ECO_TOP_DEF)
