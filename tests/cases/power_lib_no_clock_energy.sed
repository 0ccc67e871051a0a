# A memory view whose clock pin has no fall energy
/fall_power/,/}/d
