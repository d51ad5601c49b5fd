# Parasitics cut off halfway
truncate_to [expr {[file size $::case_source] / 2}]
