# LEF abstract without the pin mac_tvalid
/^  PIN mac_tvalid$/,/^  END mac_tvalid$/d
