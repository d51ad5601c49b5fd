# The result port flops carry names that the plan does not know
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {*u_lane.result_data*} $name]} {
    $inst rename [string map {result_data result_word} $name]
  }
}
