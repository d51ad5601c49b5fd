# An abstract cut off among its pins
truncate_to 60000
