# Every tenth net dropped from a SPEF file

/^\*D_NET/ { count++; dropping = (count % 10 == 0) }
!dropping { print }
/^\*END/ { dropping = 0 }
