# Hand-off SDC that sources the sign-off helper again after its title
1 a\
source /opt/signoff/sdc.tcl
