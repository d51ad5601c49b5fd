# A load data pin moved to the north edge, on the north edge's layer
regexp {SIZE [0-9.]+ BY ([0-9.]+) ;} [case_text] -> height
edit_once {(PIN load_data\[5\]\n(?:[^\n]*\n){3}\s+LAYER )M4( ;\n\s+RECT)[^;]*;} \
  "\\1M5\\2  20 [expr {$height - 0.084}] 20.024 $height ;"
