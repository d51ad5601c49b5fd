# A result valid pin left out of the abstract
edit_once {\n  PIN result_valid\[2\]\n.*?\n  END result_valid\[2\]} {}
