# ==============================================================================
#  strip_assertions.sed  Concurrent assertions taken out of an RTL copy
# ==============================================================================

/^[[:space:]]*assert property/{
  :statement
  /;[[:space:]]*$/!{
    N
    b statement
  }
  d
}
