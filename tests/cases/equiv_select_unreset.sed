# The APB completer's select register takes psel straight from the pin, so reset no longer clears it
/u_apb\.select\$/,/;/s/\.D([^)]*)/.D(psel)/
