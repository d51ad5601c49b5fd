# One scan input is tied low, which cuts its chain
edit_first {\.SI\([^)]*\)} {.SI(1'b0)}
