# Reads a tab-separated table with a header line: a list of rows, each a
# dict from column name to field. An unreadable file is a Tcl error.
proc read_tsv {path} {
  set stream [open $path]
  set header [split [gets $stream] "\t"]
  set rows {}
  while {[gets $stream line] >= 0} {
    set row {}
    foreach key $header value [split $line "\t"] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $stream
  return $rows
}
