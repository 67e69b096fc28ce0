# Legalized global placement

puts "ci_legalize: reading $::env(CI_DB)"
read_db $::env(CI_DB)

# Legalize the standard cells
puts "ci_legalize: detailed placement"
detailed_placement

# Stop on any placement violation
if {[catch {check_placement -verbose} message]} {
    puts "ci_legalize: FAIL placement is not legal: $message"
    exit 1
}

puts "ci_legalize: writing $::env(CI_LEGALIZED_DB)"
write_db $::env(CI_LEGALIZED_DB)
