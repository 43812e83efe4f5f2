# Move the first VSS strap 100 um east
# The hold space marks that the strap has been moved, so the later straps stay.
/^  PIN VSS$/,/^  END VSS$/{
  /^ *RECT /{
    x
    /./{
      x
      b
    }
    x
    h
    s/RECT  \([0-9.]*\) \([-0-9.]*\) \([0-9.]*\)/RECT  1\1 \2 1\3/
  }
}
