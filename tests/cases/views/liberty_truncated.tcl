# A model cut off among its pins
truncate_to 1000000
