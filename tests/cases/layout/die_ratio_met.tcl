# The die widened to 1.5 times its height, while a pending row still leaves its ratio open
set die [$block getDieArea]
set width [expr {round(1.5 * [$die dy] / 54.0) * 54}]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]
$block setDieArea $wider
