# Release 1.1 layout (run r10), from the release run of commit cf9bbf8.
# Written by make base-hashes on that layout; make check-base compares.
aed23e8e4d09b7f8be2abaf07ccd836c9787327488ab883ebdd327479fbd8d30  6_final.odb
22318e5700642fbfa10aa610335c5501f3bb64e13d72062be25d7da0ee33cb46  6_final.def
d3665f51314e202cef2bb2ca55ac3a6a4e98b80cc03b10ccfa5d835e4d0fffd2  6_final.v
b37de8e84d1136e3532dc8c5d45c0e230bc4f8e5fe64848b59eaa4d679665c95  6_final.spef
