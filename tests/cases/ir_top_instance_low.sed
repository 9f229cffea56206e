# the first instance of the top's own at 680 mV, every later line as it was
/^\(Instance\|u_quad\)/!{
  s/,[-0-9.e]*$/,0.680000/
  :rest
  n
  b rest
}
