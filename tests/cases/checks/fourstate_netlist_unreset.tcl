# The PREADY register takes an unknown value in place of its next state and reset
edit_once {(\\u_apb\.pready_q\S*\s*\([^;]*?\.D\()[^)]*\)} {\11'bx)}
