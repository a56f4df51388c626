# u_tile1 moved 5 um east, which widens the channel west of it to 15 um
$2 == "u_tile1" && $3 == "dem_tile" { $7 += 5000 }
{ print }
