# ECO sign-off configuration whose frozen table lost its keep list
/^keep  *=/d
