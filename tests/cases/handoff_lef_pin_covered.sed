# LEF abstract whose M5 obstruction covers the pin mac_tvalid (146.640 to 146.664 um on the south edge)
/^  OBS$/,/^  END$/ {
  /^    LAYER M5 ;$/ a\
     RECT  146.600 0.000 146.700 0.200 ;
}
