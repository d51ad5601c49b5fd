# An abstract with nothing in it
make_empty
