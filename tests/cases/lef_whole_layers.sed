# The abstract as write_abstract_lef -bloat_occupied_layers leaves it, each
# obstructed layer covered whole and the signal pins under Metal3 and Metal4.
/^  OBS$/,/^  END$/{
  /RECT/d
  s/^    LAYER \(.*\) ;$/&\n     RECT  0 0 2297.76 1447.74 ;/
}
