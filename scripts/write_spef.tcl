# Extracted parasitics of one routed level

read_db $::env(SPEF_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The file is renamed into place only once it is whole, since checks may read it at any time
set spef $::env(SPEF_OUT)
file mkdir [file dirname $spef]
write_spef $spef.tmp
file rename -force $spef.tmp $spef
puts "spef: [file size $spef] bytes in $spef"
