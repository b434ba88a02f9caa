# Parasitics of the corner missing

set spef_file $checks/case_missing.spef
file delete $spef_file
