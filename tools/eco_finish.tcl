# rings of wire opened and wiring checked by metal after the ECO's routing, as in
# the base flow's last repair
finish_route
check_wiring
