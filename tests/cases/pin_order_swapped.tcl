# Two flow pins swapped against the placed order, so that the pin order check fails
set pin_order_file $root/tests/cases/pin_order_swapped.txt
