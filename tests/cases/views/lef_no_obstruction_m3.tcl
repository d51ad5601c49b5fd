# No obstruction on M3, so the top could route through the block
edit_once {(\n  OBS\n(?:[^\n]*\n)*?)    LAYER M3 ;\n[^\n]*\n} {\1}
