# Result bits 0 and 1 of lane 0 trade their output pins
edit_once {\(result_data\[0\]\)} {(result_data[SWAP])}
edit_once {\(result_data\[1\]\)} {(result_data[0])}
edit_once {\(result_data\[SWAP\]\)} {(result_data[1])}
