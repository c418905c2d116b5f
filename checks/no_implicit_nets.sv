// Read ahead of the RTL. Icarus turns a wildcard-imported package constant that first
// appears in a port expression into an undriven implicit net, so we switch implicit nets off.
`default_nettype none
