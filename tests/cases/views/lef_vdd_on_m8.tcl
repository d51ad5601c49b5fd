# The supply pins one layer down
edit_once {(PIN VDD\n(?:[^\n]*\n){3}\s+LAYER )M9} {\1M8}
