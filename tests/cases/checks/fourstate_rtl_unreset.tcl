# The result valid register of every lane loses its reset
edit_once {(?n)^\s*result_valid <= 1'b0;\n} {}
