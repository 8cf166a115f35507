# the first xnor of the interpolator's column lerps becomes an xor
/^  sg13g2_xnor2_1 /{
  N
  N
  /\.A(\\u_interpolator\.x\[/{
    x
    /changed/{
      x
      b
    }
    s/.*/changed/
    x
    s/sg13g2_xnor2_1/sg13g2_xor2_1/
    s/\.Y(/.X(/
  }
}
