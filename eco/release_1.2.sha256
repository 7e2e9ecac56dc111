# Release 1.2 layout (run r11), from the release run of commit 288b606.
# Written by make order-hashes on that layout; make check-order-base compares.
a30746a68683508dd1af629521354c66c1628f6cf75eae62c62719ad099adbaf  6_final.odb
ecc9bf61057b94be1af2f4f7e1b4b54cb931369a9df4e724ab2656885ee095e6  6_final.def
82fad084efb9f9d2e8232df75f85543da1a39e56ab417449ef7187027988851d  6_final.v
713edab581610674ff6e48a1136ef866218a23b2a1056ca9997a12e5b48c42d0  6_final.spef
