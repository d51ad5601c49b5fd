# An abstract one placement site wider than the block
regexp {SIZE ([0-9.]+) BY} [case_text] -> width
edit_once {SIZE [0-9.]+ BY} "SIZE [expr {$width + 0.054}] BY"
