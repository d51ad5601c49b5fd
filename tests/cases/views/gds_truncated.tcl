# A GDS cut off after its first megabyte
truncate_to 1000000
