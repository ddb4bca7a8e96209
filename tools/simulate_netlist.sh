#!/bin/sh
# Gate-level simulation of a netlist with the kit's cell models: simulate_netlist.sh FILE_LIST TOP
exec poppy sim -nospecify -f "$1" --top "$2"
