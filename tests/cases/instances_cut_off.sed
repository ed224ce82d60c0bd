# The instance table cut off in the middle of a line, as a run stopped while writing it
50000{
  s/\t[^\t]*$//
  q
}
