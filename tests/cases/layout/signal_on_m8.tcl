# A wire of scan_en on M8, which only the supplies may use
proc edit_text {text} {
  set start [string first "\nNETS " $text]
  set nets [string range $text $start end]
  if {$start < 0 || ![regsub {(\n\s*- scan_en [^;]*)(\+ USE SIGNAL)} $nets {\1+ ROUTED M8 ( 10000 10000 ) ( 30000 10000 ) \2} nets]} {
    error "no scan_en net in the layout"
  }
  return "[string range $text 0 [expr {$start - 1}]]$nets"
}
