# Layout picture

read_db placed.odb
save_image -width 1600 $::env(PICTURE)
