# Constraints with nothing in them
make_empty
